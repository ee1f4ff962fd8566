# imgpipe pass 2

One `pwrec run` on the frozen RVT baseline with the pwrec code of commit
`5c58123` (the `pwrec/` tree is the same through `f850ed9`), the
configuration `blocks/imgpipe/pwrec/full.toml` with only its work folder
moved to `build/pwrec/imgpipe_pre`, 14 threads, guard band 7 ps at both
corners and two relaxation iterations. The empty change list's route of
pass 1 (0 router violations) was reused as the routing reference, since the
start database is unchanged. Another full-size pass and its routes ran on
the machine at the same time.

## What the pass did

The engine proposed 5,575 Vt changes, 102 downsizings and 1,363 buffer
removals, chains of hold buffers included. The OpenSTA check on the start
parasitics reverted 1,562 of 7,040 edits, the electrical check one, and the
sweep added what OpenSTA kept of three rounds of Vt steps. The list came to
5,183 Vt changes, 53 downsizings and 1,092 removals (1,053 of them hold
buffers), touching 591 nets.

    pwrec: timer check reverted 1562 of 7040 edits
    pwrec: electrical check reverted 1 of 5478 edits
    pwrec: timer sweep round 1: 2190 of 3263 cells take a Vt step (margin 4.0 ps)
    pwrec: change list: 5183 vt, 53 size, 1092 remove

The first route missed two bars. Removing a fanout tree of buffers
(`place1801` to `place1805`) in front of the line store's `cur_word`
registers put 52 endpoints up to 37 ps below zero at SS, although OpenSTA
with the joined networks had passed it, and one merged net carried the new
slew violators:

    setup WNS no worse               func_SS   0.000   -37.376   NO
    no passing endpoint fails setup  func_SS   5540 pass   52 fail   NO
    slew violations no more than base  func_SS   153   196   NO
    pwrec: back-out: 410 new electrical violators on 1 nets
    pwrec: back-out reverted 47 edits

The back-out reverted the tree's removals and resizes and the edits on the
net with new violators, and the second route met every bar. Its result has
less leakage than the Vt-only list, so it was delivered:

    pwrec: delivery: round2 meets every bar with 21.882 uW; vt_only meets every bar with 22.367 uW

## Result

Judged by the pass in fresh processes on fresh extraction:

| figure | baseline | round 1 | round 2 (delivered) | Vt-only list |
|---|---|---|---|---|
| TT standard-cell leakage, default activity (uW) | 78.53 | 21.94 (-72.1%) | 21.88 (-72.1%) | 22.37 (-71.5%) |
| worst setup slack, SS (ps) | +3.44 | -37.38 | +0.26 | +5.08 |
| worst hold slack, FF (ps) | +13.85 | +2.49 | +2.86 | +13.85 |
| passing endpoints that fail setup | | 52 | 0 | 0 |
| slew violations SS / TT / FF | 153 / 71 / 32 | 196 / 113 / 79 | 127 / 45 / 23 | 151 / 69 / 32 |
| capacitance and fanout violations | 0 | 0 | 0 | 0 |
| router violations (reference 0) | | 0 | 0 | wires unchanged |
| standard-cell area (um2) | 6,457.8 | 6,375.2 | 6,375.7 | 6,457.8 |

The delivered list holds 5,141 Vt changes, 51 downsizings and 1,089
removals, of which 1,053 are hold buffers. The start database has 1,616
instances named `hold*`, all BUFx2_R. The reason record gives what kept the
other 563: 397 sit on a net that reaches an SRAM pin, 90 were refused by the
hold guard band, 57 were reverted by the OpenSTA check, 16 sit on a port
net and 3 were refused on timing. The cells outside the SRAMs are 45,596
RVT, 1,509 LVT and 883 SLVT, against 43,038, 1,516 and 4,523 in the
baseline. `imgpipe_pass2_placement.png` shows the result colored by flavor
(RVT blue, LVT green, SLVT red, SRAM grey) with the removed buffers black,
beside the baseline's `imgpipe_rvt_placement.png`.

The worst hold slack at FF fell from +13.8 to +2.9 ps and the worst setup
slack at SS from +3.4 to +0.3 ps. Both are met, with thin margins.

## Guard band

The spread of slack lost on endpoints that no edit reaches, measured after
each route over 268 endpoint checks per corner role:

| route | slow (ps) | fast (ps) |
|---|---|---|
| round 1 | 5.18 | 2.38 |
| round 2 | 5.36 | 2.65 |

Only 67 endpoints per mode lie outside the cones of the edits, so the
sample is small. The back-out took failing endpoints back to these figures.
The optimizer still used the configured 7 ps.

## Sign-off

signoff 1.6d in fresh processes on the delivered database and its GDS
(`make full-gds PASS=build/pwrec/imgpipe_pre`), in three runs:
`--only timing,placement,routing,equiv,frozen,parasitics,power,antenna`,
`--only grid,ir,lvs` and `--only drc`, with `-D PASS=build/pwrec/imgpipe_pre`.

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 127 pins over; worst _53887_/B 0.5798 ns (at most 0.32)
            fail slew/func/TT: 45 pins over
            fail slew/func/FF: 23 pins over
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      4 of 4 items passed
    N/A   antenna      the kit has no antenna rules
    FAIL  grid         6 of 7 items passed
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 48174 nets open: VSS
    ERROR ir           1 of 2 items passed
            error drop/VSS: VSS is not in one piece; see the check grid

The baseline was judged the same way, with `signoff/imgpipe.toml`
(`--only antenna,grid,lvs,ir`, its timing, power and drc runs as in
`runs/imgpipe_pass1.md`):

    N/A   antenna      the kit has no antenna rules
    FAIL  grid         6 of 7 items passed
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 49263 nets open: VSS (FILLER_4_2808/VSS on M1 at 153.252 2.160 um does not reach port VSS)
    ERROR ir           1 of 2 items passed
            error drop/VSS: VSS is not in one piece; see the check grid

| check | baseline | result |
|---|---|---|
| electrical, slew pins SS / TT / FF | 153 / 71 / 32 (fails) | 127 / 45 / 23 (fails, fewer) |
| grid, VSS pins cut off | 151 (fails) | the same 151 (fails) |
| lvs, open nets | VSS (fails) | VSS (fails) |
| ir | error, VSS not in one piece | the same |
| every other check run | passes | passes |
| standard-cell leakage, CORE class in `power/instances.tsv` (uW) | 64.239 | 18.931 (-70.5%) |
| SRAM leakage (uW) | 1,546.800 | 1,546.800 |
| cell area (um2) | 6,457.8 | 6,375.7 |
| worst setup / hold slack (ns) | | 0.000255 / 0.002864 |

The result adds no failing item to what the baseline already fails. The
electrical bar is met on sign-off's counts. The VSS failures are the
baseline's own and were not changed by the pass: the cut-off pins are end
caps and fill in the 2 um row segments between the right SRAM column and
the core edge (x from 152.55 to 154.55 um), whose VSS rails the stock
grid leaves unconnected. Why pdngen leaves them so was not traced.

DRC passed on the result's GDS as on the baseline's, on the same 52 of the
die's 256 windows (the default seed), with 15,008 markers in the 12 rules
that stock blocks break and that are not judged (15,012 on the baseline):

    PASS  drc          3 of 3 items passed, 706 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others

## Time

| step | minutes |
|---|---|
| baseline judgement (judge changed, so redone) | 2.3 |
| extraction, library, export | 1.6 |
| engine (relaxation, recovery, removal, sweep) | 20.4 |
| OpenSTA timer check, electrical check and sweep | 11.2 |
| replay and ECO route, round 1 | 18.6 |
| judgement, round 1 | 1.5 |
| back-out | 4.2 |
| replay and ECO route, round 2 | 18.0 |
| judgement, round 2 | 1.3 |
| Vt-only replay and judgement | 2.1 |
| whole pass | 83.4 |

The pass missed the one-hour aim. The second routed round added 22 minutes,
and the machine was shared with another full-size pass.

## Not done or not met

The optimizer ran with the starting guard band of 7 ps, not the measured
one. The engine's removal of a high-fanout buffer tree passed both its own
timing and OpenSTA's and failed after the route, which only the back-out
caught. This pass ran before the timer correlation fixes were merged; the
engine at later commits was not run on the full-size block.
