# imgpipe pass 3, with the correlation fixes (stopped at landing)

One `pwrec run` on the frozen RVT baseline with the code of commit
`42e90cc`, which adds the timer correlation fixes to the code of pass 2,
and `blocks/imgpipe/pwrec/full.toml` with only its work folder moved to
`build/pwrec/imgpipe_head`. It ran beside two CI runs. The second routed
round was still under way when the work landed, so this record stops after
the first route and its back-out, and no result was delivered or signed
off.

## What the pass did

The engine took about 47 minutes (pass 2: 20), most of it in timing
recovery and the sweep. The OpenSTA check on the start parasitics reverted
963 of 7,055 edits (13.7%, pass 2: 22.2%), the electrical check 11, and the
sweep kept 1,320 of 2,630 Vt steps over three rounds. The list came to
5,419 Vt changes, 65 downsizings and 1,064 removals, touching 662 nets.

    pwrec: timer check round 6: 0 endpoints below their floor
    pwrec: timer check reverted 963 of 7055 edits
    pwrec: change list: 5419 vt, 65 size, 1064 remove

## First route

The route took 18.6 minutes with no router violation. The first round came
much closer than pass 2's (52 endpoints, -37 ps):

| figure | baseline | round 1 |
|---|---|---|
| TT standard-cell leakage, default activity (uW) | 78.53 | 21.08 (-73.2%) |
| worst setup slack, SS, func / test (ps) | +3.44 | -1.45 / -2.16 |
| passing endpoints that fail setup, func / test | | 3 / 4 |
| worst hold slack, FF (ps) | +13.85 | +4.02 |
| slew violations SS / FF | 153 / 32 | 127 / 0 |
| standard-cell area (um2) | 6,457.8 | 6,376.2 |
| guard band spread, slow / fast (ps) | | 9.87 / 4.39 |

The back-out reverted 17 edits, among them a removal and a resize in
front of `g_stage[0].u_filter.u_store.nxt_word[51]`, and the second
route began 85 minutes into the pass.

## Not done

The second round, the closure and the Vt-only replay were not reached, so
neither the delivered figures nor sign-off exist for this code at full
size. The pass could not have met the one-hour aim: the engine alone took
47 minutes.
