# In-place closure replayed on the release run's second round

The release run (`runs/imgpipe_release.md`) routed 1,213 removals in its
second round and missed by 32 endpoints, up to 11.4 ps, at SS. Its
in-place closure made 42 Vt changes and left three endpoints at -0.12 to
-0.39 ps, and the Vt-only list was delivered. The three had passed before
the closure. `u_cfg.hold_coef[53][3]` went from +0.19 ps in round 2 to
-0.12 ps after it:

    round2: u_cfg.hold_coef\[53\]\[3\]$_DFFE_PP_/D	0.193	103.871
    closed: u_cfg.hold_coef\[53\]\[3\]$_DFFE_PP_/D	-0.120	103.871

The closure kept a swap when its own endpoint gained and the hold negative
slack did not grow. A faster cell has larger input pins, so it slows its
driver and every other path through that driver. Nothing checked those
paths.

## Fix

A swap is now kept only if every endpoint below zero slack after it, in
either check and any scenario, was below zero before and has lost no slack
(commit `b147f16`). The timers list those endpoints with a new `failing`
command. After each sweep the closure takes its list of failures from the
timers, up to `route.closure_sweeps` sweeps. An intermediate version
(commit `d3c9edc`) compared the number of failing endpoints and the summed
negative slack instead. The unit tests showed that it still kept a swap
that closed one endpoint while a passing one fell below zero.

## Replay

`tools/close_round.py` runs the closure on one routed round and judges the
closed database afresh. It was run on the release run's round 2, with the
release checkout's configuration and the pass's own base judgement and
empty-list route, from the main checkout:

    W=/var/cache/jhumar-pwr/release/build/pwrec/imgpipe
    python3 tools/close_round.py /var/cache/jhumar-pwr/release/blocks/imgpipe/pwrec/full.toml \
        $W/round2 $W/base/judge $W/null/route.json --out OUT --library-cache $W/cache

| closure | code | Vt changes | sweeps | failing endpoints after (func SS) | worst setup func / test SS (ps) | pass's own leakage (uW) | bars | minutes |
|---|---|---|---|---|---|---|---|---|
| release run | `0430687` | 42 | 1 | 3 | -0.39 / -0.39 | 22.40 | 6 missed | 8.9 with judgement |
| counts and sums | `4b6a999` | 47 | 2 | 0 | +0.003 / +0.003 | 22.41 | every bar met | 7.8 closure |
| no endpoint new or worse | `b147f16` | 16 | 1 | 0 | +0.68 / +0.03 | 22.33 | every bar met | 4.7 closure |

With the current rule one sweep of 16 changes closed every endpoint, and
the judgement of the closed database in fresh processes met every bar of
the pass, among them the router bar against the empty list's route. The
cut is 71.6% by the pass's own judgement. The closed databases are in
`/var/cache/jhumar-pwr/exp/close_round2` and `close_round2b`.

    close_round: 26 dont-touch cells kept
    pwrec: closure sweep 1: 16 Vt changes, 0 endpoint checks still fail
    standard-cell leakage at least 15% below base  typical  78533703.504  22327231.281  yes  cut 71.57%
    every bar met

## Not run

signoff did not judge these closed databases. They stand for what the
release pass would have delivered with this closure, and a whole pass with
the code of `b147f16` is the full-size result (`runs/imgpipe_pass5.md`).
The worst hold slack at FF fell from +2.86 ps after the route to +1.03 ps
in both closed databases (baseline +13.85 ps). The rule allows that, since
no endpoint went below zero.
