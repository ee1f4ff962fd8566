# imgpipe pass 7, `make full` on a clean clone

One `make full` in a clean clone of commit `295bf58`, with an empty HOME
and an empty build folder, on the current machine (15 cores, AMD EPYC).
Its pwrec code is that of the head (`b61536a` onward; the commits since
change the Makefile, the README and the run records only), so this is
the first routed pass of the relaxation that settles, with imgpipe's 24
iterations, on the full-size block. The stock flow and the pass ran one
after the other; a CI rehearsal and a `make unit` in other clones ran
beside the flow.

    python3 tools/flow.py imgpipe rvt --period 1000 --cores 7
    flow: imgpipe rvt done in 46.4 min
    ...
    every bar met
    pwrec: pass done in 79.9 min, delivered closed, bars met, list delivered_changes.txt
    make full: exit 0 after 126 min

The rebuilt baseline is byte for byte the frozen one:

    35c6cad3e44cf30798975083e9e1a4e0fb92b4fcad4f9a038304bef5d95993a4  build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb

## What the pass did

The engine's relaxation ran all 24 iterations, and its OpenSTA check
reverted 183 of 7,550 edits (2.4%, the specification's limit is 5%):

    pwrec optimize: removed 1209 of 1900 candidate buffers, 259.25 s
    pwrec optimize: leakage sweep took 4249 of 8276 moves, 620.2 s
    pwrec: timer check reverted 183 of 7550 edits
    pwrec: electrical check reverted 3 of 7367 edits
    pwrec: change list: 6125 vt, 159 size, 1209 remove

The first route missed setup at SS by 18 endpoints in func mode and 21 in
test mode, by 4.80 ps at most, with 162 slew violators at SS against the
baseline's 153. The
back-out reverted 195 edits (137 Vt changes, 11 downsizings and 47
removals), most for `g_stage[1].u_filter.u_store.cur_word[55]` (85) and
`u_cfg.bus_rdata[0]` (58), and for 70 new slew violators on one net. The
second route left `u_cfg.bus_rdata[0]` at -3.58 ps in each SS mode, and
the in-place closure took it to zero with 2 Vt changes:

    pwrec: closure sweep 1: 2 Vt changes, 0 endpoint checks still fail
    pwrec: delivery: closed meets every bar with 15.270 uW; vt_only meets every bar with 15.884 uW
    pwrec: delivered list delivered_changes.txt: 5990 vt, 148 size, 1162 remove, the delivered masters of 54195 instances

| result | TT std-cell leakage (uW) | cut | worst setup SS (ps) | failing endpoints, func / test SS | slew SS / TT / FF |
|---|---|---|---|---|---|
| baseline | 78.53 | | 0 failing | | 153 / 71 / 32 |
| round 1 | 14.81 | 81.1% | -4.80 | 18 / 21 | 162 / 0 / 0 |
| round 2, after the back-out | 15.27 | 80.6% | -3.58 | 1 / 1 | 127 / 0 / 20 |
| closed, delivered | 15.27 | 80.6% | 0 failing | 0 / 0 | 127 / 0 / 20 |
| Vt-only list | 15.88 | 79.8% | 0 failing | 0 / 0 | 150 / 23 / 30 |

Leakage here is the pass's own judgement at default activity. The
measured guard band was 5.78 and 2.72 ps (slow and fast) over 140
untouched endpoint checks after round 1, and 5.37 and 2.43 ps over 172
after round 2. None of the delivered result's slew violators is a pin
that the baseline does not list, at any corner (the pass's electrical
tables of the start and of the closed result, compared pin by pin).

## Edits delivered

| kind | count |
|---|---|
| Vt changes (2 of them the closure's) | 5,990 |
| downsizings | 148 |
| buffer removals | 1,162 |
| of them hold buffers (`hold*`) | 1,071 of the baseline's 1,616 |

Of the 545 hold buffers kept, the reason record gives 397 on a net of an
SRAM pin (`macro`), 16 on a port net (`port`), 119 refused within the
guard band and 2 for hold timing, and the back-out reverted 11.

`imgpipe_pass7_placement.png` shows the delivered placement, cells colored
by flavor (RVT blue, LVT green, SLVT red, SRAMs grey) and the removed
buffers black at their start positions. It holds 45,041 RVT, 2,603 LVT and
271 SLVT cells; pass 6's held 1,490 LVT and 995 SLVT.

## Sign-off

signoff 1.6d judged the delivered database in three fresh runs,
`-D PASS=build/pwrec/imgpipe` with `signoff/imgpipe_pwrec.toml`:
`--only timing,placement,routing,equiv,frozen,parasitics,power,antenna`
(`build/signoff/p7_main`), and after `make full-gds
PASS=build/pwrec/imgpipe`, `--only grid,ir,lvs` (`p7_layout`) and
`--only drc` (`p7_drc`). The baseline's electrical (`base_elec`), drc
(`base_drc`), power and slack (`base_power`) were run again on the same
machine with `signoff/imgpipe.toml`.

    PASS  placement    4 of 4 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 82 s
    FAIL  electrical   9 of 13 items passed, 82 s
            fail slew/func/SS: 127 pins over; worst _53887_/B 0.416 ns (at most 0.32), ...
            fail slew/func/FF: 20 pins over; worst _75040_/A2 0.3272 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  slack        36 of 36 items passed, 85 s
    PASS  corners      11 of 11 items passed, 85 s
    PASS  frozen       3 of 3 items passed, 105 s
    PASS  power        6 of 6 items passed, 260 s
    PASS  routing      4 of 4 items passed, 338 s
    figures: ... cell_area_um2=6365.4 ... setup_slack_ns=0.001344 hold_slack_ns=0.005289 ...
    FAIL  grid         6 of 7 items passed, 41 s
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed, 82 s
            fail opens: 1 of 48101 nets open: VSS (FILLER_566_2840/VSS on M1 at 154.413 153.900 um does not reach port VSS)
    ERROR ir           1 of 2 items passed, 264 s
            error drop/VSS: VSS is not in one piece; see the check grid
    PASS  drc          3 of 3 items passed, 271 s
            note: 15183 markers lie in 12 rules that stock blocks break too, and are not judged

The baseline on the same machine:

    FAIL  electrical   7 of 13 items passed, 111 s
            fail slew/func/SS: 153 pins over; worst place2186/A 0.5888 ns (at most 0.32), ...
            fail slew/func/TT: 71 pins over; worst place2186/A 0.387 ns (at most 0.32), ...
            fail slew/func/FF: 32 pins over; worst _75040_/A2 0.3586 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 125 s
    PASS  power        6 of 6 items passed, 195 s
    figures: power_mw=47.366 period_ns=1 setup_slack_ns=0.003444 hold_slack_ns=0.013845
    PASS  drc          3 of 3 items passed, 255 s
            note: 15012 markers lie in 12 rules that stock blocks break too, and are not judged

Clocks, constrained, exceptions and sdc pass too, and antenna does not
apply. signoff's CORE-class leakage under the bench's workload
(`tools/signoff_leakage.py` on `power/instances.tsv`) fell from 64.237 to
13.695 uW (-78.7%).

| check | baseline | pass 7 |
|---|---|---|
| slack | 36 of 36, setup +3.44 ps, hold +13.85 ps | 36 of 36, worst setup +1.34 ps at SS, worst hold +5.29 ps at FF |
| electrical, slew pins SS / TT / FF | 153 / 71 / 32 (fails) | 127 / 0 / 20 (fails, none added) |
| routing, placement, equiv, frozen, parasitics, power | pass (baseline record) | pass |
| drc (52 of 256 windows) | pass, 15,012 unjudged markers | pass, 15,183 unjudged markers |
| grid, VSS pins cut off | 151 (fails) | the same 151 (fails) |
| lvs, open nets | VSS (fails) | VSS (fails) |
| ir | error, VSS not in one piece | the same |
| cell area (um2) | 6,457.8 | 6,365.4 |

Every bar that the baseline meets is met, and the grid, lvs and ir checks
fail on the same cut-off VSS rails as on the baseline. The drc check
passes, but the unjudged markers rose by 171. Compared rule by rule and
by position, 435 of the result's markers are not in the baseline and 264
of the baseline's are gone:

| rule | baseline | pass 7 | change |
|---|---|---|---|
| GATE.ACTIVE.S.4 | 21 | 24 | +3 |
| LIG.S.4-5 | 1,895 | 1,926 | +31 |
| M1.S.2 | 351 | 363 | +12 |
| M1.S.4-5 | 2 | 2 | 0 |
| M1.S.6 | 47 | 55 | +8 |
| M4.S.3 | 21 | 11 | -10 |
| M4.S.4 | 1 | 1 | 0 |
| M4.S.5 | 94 | 112 | +18 |
| V1.S.4 | 1,949 | 1,969 | +20 |
| V2.M3.AUX.2 | 3,253 | 3,288 | +35 |
| V4.M5.AUX.2 | 6,621 | 6,691 | +70 |
| V5.M6.AUX.2 | 757 | 741 | -16 |

The markers were not traced to the edits or to the router's rebuilt nets.

## Time

| step | minutes |
|---|---|
| baseline judgement, extraction, export | 2.1 |
| optimize (relaxation 16.2, recovery 0.6, buffer removal 4.3, sweep 10.3) | 32.4 |
| OpenSTA checks and sweep, both lists | 1.9 |
| replay and route, round 1 | 13.2 |
| judgement and back-out | 8.8 |
| replay and route, round 2 | 14.3 |
| judgement, closure and judgement of the closed result | 3.5 |
| Vt-only replay and judgement | 1.6 |
| records, reports and the delivered list's check | 2.1 |
| **pass** | **79.9** |

The empty change list's route ran on four threads beside the export and
the engine and took 20.5 minutes. The pass misses the hour by 19.9
minutes; the back-out and the second route took 22.1.
