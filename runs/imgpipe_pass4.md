# imgpipe pass 4, shallow misses closed in place

One `pwrec run` on the frozen RVT baseline with the code of commit
`fcaedd0`, which is the code of pass 3 with one change to the routed
rounds. A round that misses timing bars only, each endpoint by no more than
the round's measured guard band, gets the in-place Vt closure before any
back-out, and a closed result that holds every safety bar is delivered
without a second route. The configuration was `blocks/imgpipe/pwrec/full.toml`
with its work folder moved to `build/pwrec/imgpipe_p4` and eight threads.
The empty change list's route was copied from pass 3, whose start digest
is the same. The machine ran the clean-checkout baseline rebuild and two
other full-size engine runs beside it, so the step times are long.

## What the pass did

The engine and the OpenSTA checks gave the same list as pass 3, since the
code before the route is the same. The first route left seven endpoint
checks below their bar by 2.16 ps at most, against a measured spread of
9.87 ps at the slow corner, so the round was closed in place:

    pwrec: guard band slow: 9.87 ps spread over 228 untouched endpoint checks (was 7.0 ps)
    pwrec: 7 endpoint checks fail by 2.16 ps at most, within the guard band, so they are closed in place first
    pwrec: in-place closure made 7 Vt changes
    pwrec: delivery: closed_round1 meets every bar with 21.096 uW; vt_only meets every bar with 21.745 uW

The seven Vt changes take four `nxt_word` capture registers of stage 0's
line store and three AND2 cells in front of them from RVT to LVT.

| edits | count |
|---|---|
| Vt changes in the list | 5,419 |
| Vt changes of the closure | 7 |
| downsizings | 65 |
| buffer removals | 1,064 |
| of them hold buffers (`hold*`) | 987 of 1,616 |

The OpenSTA check reverted 963 of the engine's 7,055 edits (13.7%).

`imgpipe_pass4_placement.png` shows the delivered placement beside the
baseline's `imgpipe_rvt_placement.png`, cells colored by flavor (RVT blue,
LVT green, SLVT red, SRAMs grey) and the removed buffers black at their
start positions. It holds 45,686 RVT, 1,471 LVT and 856 SLVT cells, against
the baseline's 43,038, 1,516 and 4,523. Most removed buffers are the hold
buffers in front of the SRAMs' pins, in columns along the macros' left
edges.

## Results

The pass's own judgement (fresh extraction, the sign-off constraints, six
OpenSTA processes):

| figure | baseline | round 1 | closed, delivered |
|---|---|---|---|
| TT standard-cell leakage, default activity (uW) | 78.53 | 21.08 | 21.10 (-73.1%) |
| worst setup slack, SS, func / test (ps) | +3.44 | -1.45 / -2.16 | +0.45 |
| worst hold slack, FF (ps) | +13.85 | +4.02 | +4.02 |
| slew violations SS / TT / FF | 153 / 71 / 32 | 127 / 45 / 0 | 127 / 45 / 0 |
| standard-cell area (um2) | 6,457.8 | 6,376.2 | 6,376.2 |

signoff 1.6d judged the delivered database in a fresh process
(`--only timing,placement,routing,equiv,frozen,parasitics,power,antenna`,
`-D PASS=build/pwrec/imgpipe_p4`, out folder `build/signoff/p4_main`):

    FAIL  electrical   9 of 13 items passed, 120 s
            fail slew/func/SS: 127 pins over; worst _53887_/B 0.5886 ns (at most 0.32), ...
            fail slew/func/TT: 45 pins over; worst _53887_/B 0.3863 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 122 s
    PASS  routing      4 of 4 items passed, 416 s
    figures: ... setup_slack_ns=0.000448 hold_slack_ns=0.004019 ...

Placement, equiv, frozen, parasitics, corners, power, exceptions,
constrained, clocks and sdc pass, and antenna does not apply. The slew
items fail with fewer pins than the baseline's 153 at SS and 71 at TT, and
none at FF against its 32, so the electrical bar is met as the requirements
set it. signoff's CORE-class leakage under the bench's workload
(`tools/signoff_leakage.py` on `power/instances.tsv`) fell from 64.239 to
18.359 uW (-71.4%).

After `make full-gds PASS=build/pwrec/imgpipe_p4`, `--only grid,ir,lvs`
(`build/signoff/p4_layout`) failed as on the baseline, on the same 151 VSS
pins cut off at the right core edge, and `--only drc`
(`build/signoff/p4_drc`) passed on 52 of the die's 256 windows, with 14,987
unjudged markers in the 12 rules that stock blocks break, against the
baseline's 15,012:

    FAIL  grid         6 of 7 items passed, 138 s
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed, 214 s
            fail opens: 1 of 48199 nets open: VSS (FILLER_566_2840/VSS on M1 at 154.413 153.900 um does not reach port VSS)
    ERROR ir           1 of 2 items passed, 604 s
    PASS  drc          3 of 3 items passed, 637 s

## Time

| step | minutes |
|---|---|
| baseline judgement, extraction, library, export | 4.2 |
| optimize | 48.5 |
| OpenSTA checks and sweep | 8.2 |
| replay and route, round 1 | 38.2 |
| judgement, closure and judgement of the closed result | 5.8 |
| Vt-only replay and judgement | 2.8 |
| **pass** | **110.5** |

The route took 38 minutes here, against 18.6 in pass 3, because the baseline
rebuild's detailed route ran beside it. The closure saved the back-out and
the second route, about 20 minutes on an idle machine. The engine alone
still takes most of an hour.
