# imgpipe pass 5, merged nets with the rebuilt-net allowance

One `pwrec run` of `blocks/imgpipe/pwrec/full.toml` on the frozen RVT
baseline, with the code of commit `b147f16`, from a clone of the
repository in `/var/cache/jhumar-pwr/p5src` whose build folder is the main
checkout's. The work folder was then moved to `build/pwrec/imgpipe_p5`.
The baseline judgement and the empty change list's route came from the
first pass's folder, whose start digest is the same. A reduced-block pass
and CI run 11 ran beside the engine for part of the time.

Against release 1.0 (`runs/imgpipe_release.md`) the pass has two changes:

* Late timing of a merged net scales the joined network's resistance by 2
  and early timing by 0.5, in the engine and in the OpenSTA checks
  (`runs/rebuilt_nets.md` gives the measurement behind both factors).
* The in-place closure keeps a Vt change only if no endpoint below zero
  slack is new or worse, and repeats until nothing fails
  (`runs/imgpipe_closure_replay.md`).

## What the pass did

The engine removed 1,239 of its 1,900 candidate buffers, against 1,298 in
the release run, and the OpenSTA check reverted 161 of its 6,994 edits
(2.3%, the specification's limit is 5%).

    pwrec optimize: removed 1239 of 1900 candidate buffers, 346.34 s
    pwrec: timer check reverted 161 of 6994 edits
    pwrec: change list: 5590 vt, 139 size, 1239 remove

The first route missed by 5 endpoints in each SS mode, by 10.4 ps at most,
against 71 endpoints and 51.3 ps in the release run, and added no slew
violator. The depth was beyond the measured spread of 5.79 ps, so the
back-out reverted 73 edits (42 removals and 31 Vt changes), most of them on
the read-data mux of `u_cfg.bus_rdata[2]` and `[14]`. The second route
left 12 endpoints in func SS and 13 in test SS up to 21.7 ps short, mostly
`cur_word` registers of stage 0's line store that no reverted edit
touches. The closure took them to zero in two sweeps with 15 Vt changes:

    pwrec: closure sweep 1: 14 Vt changes, 2 endpoint checks still fail
    pwrec: closure sweep 2: 1 Vt changes, 0 endpoint checks still fail
    pwrec: delivery: closed meets every bar with 22.670 uW; vt_only meets every bar with 23.593 uW
    pwrec: pass done in 99.0 min, delivered closed, bars met

| result | TT std-cell leakage (uW) | cut | worst setup func / test SS (ps) | failing endpoints func SS | worst hold FF (ps) | slew SS / TT / FF | area (um2) |
|---|---|---|---|---|---|---|---|
| baseline | 78.53 | | +3.44 | | +13.85 | 153 / 71 / 32 | 6,457.8 |
| round 1 | 22.49 | 71.4% | -10.44 | 5 | +5.11 | 127 / 45 / 0 | 6,359.2 |
| round 2, after the back-out | 22.62 | 71.2% | -21.65 | 12 | +5.18 | 127 / 45 / 0 | 6,362.8 |
| closed, delivered | 22.67 | 71.1% | +0.89 / +0.35 | 0 | +5.06 | 127 / 45 / 0 | 6,362.8 |
| Vt-only list | 23.59 | 70.0% | +3.47 | 0 | +13.85 | 150 / 69 / 32 | 6,457.8 |

Leakage here is the pass's own judgement at default activity. The measured
guard band was 5.79 and 2.77 ps (slow and fast) after round 1, and 5.71
and 2.71 ps after round 2.

## Edits delivered

| kind | count |
|---|---|
| Vt changes in the routed list | 5,559 |
| Vt changes of the closure | 15 |
| downsizings | 138 |
| upsizing (`_75071_`, XNOR2x1 SL to XNOR2x2 L) | 1 |
| buffer removals | 1,197 (1,168 BUFx2, 18 BUFx3, 9 BUFx6f, one BUFx12f and one BUFx24) |
| of them hold buffers (`hold*`) | 1,080 of the baseline's 1,616 |

Of the 536 hold buffers kept, the reason record gives 397 on a net of an
SRAM pin (`macro`), 16 on a port net (`port`), 118 refused for hold within
the guard band, 3 for hold timing and one for setup within the guard band,
and the back-out reverted one.

`imgpipe_pass5_placement.png` shows the delivered placement beside the
baseline's `imgpipe_rvt_placement.png`, cells colored by flavor (RVT blue,
LVT green, SLVT red, SRAMs grey) and the removed buffers black at their
start positions. It holds 45,406 RVT, 1,479 LVT and 995 SLVT cells.

## Sign-off

signoff 1.6d judged the delivered database in three fresh runs,
`-D PASS=build/pwrec/imgpipe_p5` with `signoff/imgpipe_pwrec.toml`:
`--only timing,placement,routing,equiv,frozen,parasitics,power,antenna`
(`build/signoff/p5_main`), and after `make full-gds
PASS=build/pwrec/imgpipe_p5`, `--only grid,ir,lvs` (`p5_layout`) and
`--only drc` (`p5_drc`).

    PASS  placement    4 of 4 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 112 s
    FAIL  electrical   9 of 13 items passed, 144 s
            fail slew/func/SS: 127 pins over; worst _53887_/B 0.5904 ns (at most 0.32), ...
            fail slew/func/TT: 45 pins over; worst _53887_/B 0.3888 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 147 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  frozen       3 of 3 items passed, 190 s
    PASS  power        6 of 6 items passed, 411 s
    PASS  routing      4 of 4 items passed, 593 s
    figures: ... cell_area_um2=6362.8 ... setup_slack_ns=0.000349 hold_slack_ns=0.005064 ...
    FAIL  grid         6 of 7 items passed, 76 s
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed, 156 s
            fail opens: 1 of 48066 nets open: VSS (FILLER_566_2840/VSS on M1 at 154.413 153.900 um does not reach port VSS)
    ERROR ir           1 of 2 items passed, 426 s
            error drop/VSS: VSS is not in one piece; see the check grid
    PASS  drc          3 of 3 items passed, 459 s
            note: 15002 markers lie in 12 rules that stock blocks break too, and are not judged

Corners, constrained, exceptions, clocks and sdc pass too, and antenna does
not apply. signoff's CORE-class leakage under the bench's workload
(`tools/signoff_leakage.py` on `power/instances.tsv`) fell from 64.239 to
19.858 uW (-69.1%).

| check | baseline | pass 5 |
|---|---|---|
| slack | 36 of 36 | 36 of 36, worst setup +0.35 ps at SS, worst hold +5.06 ps at FF |
| electrical, slew pins SS / TT / FF | 153 / 71 / 32 (fails) | 127 / 45 / 0 (fails, none added) |
| routing, placement, equiv, frozen, parasitics, power | pass | pass |
| drc (52 of 256 windows) | pass, 15,012 unjudged markers | pass, 15,002 unjudged markers |
| grid, VSS pins cut off | 151 (fails) | the same 151 (fails) |
| lvs, open nets | VSS (fails) | VSS (fails) |
| ir | error, VSS not in one piece | the same |
| cell area (um2) | 6,457.8 | 6,362.8 |

Every bar that the baseline meets is met, and the grid, lvs and ir checks
fail on the same cut-off VSS rails as on the baseline (known issue 8).

## Time

| step | minutes |
|---|---|
| baseline judgement (reused), extraction, library, export | 1.8 |
| optimize (relaxation 4.4, recovery 13.3, buffer removal 5.8, sweep 18.2) | 41.9 |
| OpenSTA checks and sweep | 2.6 |
| replay and route, round 1 | 17.7 |
| judgement and back-out | 4.5 |
| replay and route, round 2 | 16.7 |
| judgement, closure and judgement of the closed result | 8.7 |
| Vt-only replay and judgement | 2.2 |
| records, reports and the baseline's stamp check | 2.9 |
| **pass** | **99.0** |

The empty change list's route was reused and is not in the figure. The
pass misses the hour (known issue 1).

## Against the earlier results

Pass 4 (code `fcaedd0`) cut 71.4% in signoff with 1,064 removals, and the
release's Vt-only list 69.0%. This pass removed more buffers (1,197), but
its Vt assignment is less aggressive, since merged nets now carry twice
their joined resistance in late timing and the Vt changes on their paths
pay for it. Its signoff cut is 69.1%, and the pass's own figure is 0.92 uW
below its Vt-only list.
