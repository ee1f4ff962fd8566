# imgpipe pass 6, OpenSTA's timing after the timing recovery

One `pwrec run` of `blocks/imgpipe/pwrec/full.toml` on the frozen RVT
baseline, with the code of commit `5ec7aea`, from a clone of the
repository in `/var/cache/jhumar-pwr/p6src` whose build folder is the main
checkout's. Its engine, timers and route are those of commit `b7d611c`
(CI run 11). The build folder was empty, so `python3 tools/flow.py imgpipe
rvt --period 1000 --cores 7` rebuilt the baseline first, in 109 minutes
beside two CI runs, and its `6_final.odb` came out byte for byte the
frozen one:

    35c6cad3e44cf30798975083e9e1a4e0fb92b4fcad4f9a038304bef5d95993a4  build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb

The pass judged the start afresh, and `tools/null_route.py` routed the
empty change list on seven threads beside its export and engine. Nothing
else ran on the machine during the pass.

Against pass 5 (`runs/imgpipe_pass5.md`, code `b147f16`) the engine has
one more step. After the timing recovery it applies its edits in the
OpenSTA timers, reads their slack back, and recovers again from that
timing before it removes buffers.

## What the pass did

The recovery on OpenSTA's timing found no account below its floor. The
engine removed 1,238 of its 1,900 candidate buffers, and the OpenSTA check
reverted 172 of its 6,992 edits (2.5%, the specification's limit is 5%),
against 161 of 6,994 (2.3%) in pass 5. On imgpipe the added step did not
lower the check's share.

    pwrec optimize: recovery on OpenSTA's timing: 0 accounts below their floor, 0 more steps reverted, 93.27 s
    pwrec optimize: removed 1238 of 1900 candidate buffers, 443.97 s
    pwrec: timer check reverted 172 of 6992 edits
    pwrec: change list: 5591 vt, 137 size, 1238 remove

The first route missed by 8 endpoints in each SS mode, by 11.5 ps at
most, and added no slew violator. The back-out reverted 112 edits (64
removals and 48 Vt changes), most of them on the read-data mux of
`u_cfg.bus_rdata[14]`, `[0]` and `[3]` and on the line store's
`mem_wd[93]` of stage 0. The second route left 11 endpoints in each SS
mode, and `u_cfg.bus_rdata[0]` went from -11.5 to -45.0 ps although the
back-out had reverted three Vt changes and one removal on its path. The
closure took every endpoint to zero in two sweeps with 24 Vt changes:

    pwrec: closure sweep 1: 23 Vt changes, 2 endpoint checks still fail
    pwrec: closure sweep 2: 1 Vt changes, 0 endpoint checks still fail
    pwrec: delivery: closed meets every bar with 22.735 uW; vt_only meets every bar with 23.486 uW
    pwrec: pass done in 154.4 min, delivered closed, bars met

| result | TT std-cell leakage (uW) | cut | worst setup SS (ps) | failing endpoints, each SS mode | worst hold FF (ps) | slew SS / TT / FF | area (um2) |
|---|---|---|---|---|---|---|---|
| baseline | 78.53 | | +3.44 | | +13.85 | 153 / 71 / 32 | 6,457.8 |
| round 1 | 22.43 | 71.4% | -11.52 | 8 | +4.57 | 127 / 45 / 0 | 6,359.2 |
| round 2, after the back-out | 22.65 | 71.2% | -44.97 | 11 | +5.35 | 129 / 45 / 0 | 6,364.6 |
| closed, delivered | 22.73 | 71.1% | +0.69 | 0 | +5.35 | 129 / 45 / 0 | 6,364.6 |
| Vt-only list | 23.49 | 70.1% | +3.47 | 0 | +13.85 | 150 / 69 / 32 | 6,457.8 |

Leakage here is the pass's own judgement at default activity. The measured
guard band was 5.64 and 2.62 ps (slow and fast) over 164 untouched
endpoint checks after round 1, and 5.86 and 2.81 ps over 200 after
round 2.

## Edits delivered

| kind | count |
|---|---|
| Vt changes in the routed list | 5,543 |
| Vt changes of the closure | 24 |
| downsizings | 137 |
| buffer removals | 1,174 |
| of them hold buffers (`hold*`) | 1,073 of the baseline's 1,616 |

Of the 543 hold buffers kept, the reason record gives 397 on a net of an
SRAM pin (`macro`), 16 on a port net (`port`), 118 refused for hold within
the guard band, 3 for hold timing and one for setup within the guard band,
and the back-out reverted 8.

`imgpipe_pass6_placement.png` shows the delivered placement beside the
baseline's `imgpipe_rvt_placement.png`, cells colored by flavor (RVT blue,
LVT green, SLVT red, SRAMs grey) and the removed buffers black at their
start positions. It holds 45,418 RVT, 1,490 LVT and 995 SLVT cells.

## Sign-off

signoff 1.6d judged the delivered database in three fresh runs,
`-D PASS=build/pwrec/imgpipe` with `signoff/imgpipe_pwrec.toml`:
`--only timing,placement,routing,equiv,frozen,parasitics,power,antenna`
(`build/signoff/p6_main`), and after `make full-gds
PASS=build/pwrec/imgpipe`, `--only grid,ir,lvs` (`p6_layout`) and
`--only drc` (`p6_drc`).

    PASS  placement    4 of 4 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 150 s
    FAIL  electrical   9 of 13 items passed, 201 s
            fail slew/func/SS: 129 pins over; worst _53887_/B 0.5908 ns (at most 0.32), ...
            fail slew/func/TT: 45 pins over; worst _53887_/B 0.3912 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  frozen       3 of 3 items passed, 252 s
    PASS  power        6 of 6 items passed, 587 s
    PASS  routing      4 of 4 items passed, 814 s
    figures: ... cell_area_um2=6364.6 ... setup_slack_ns=0.000687 hold_slack_ns=0.005347 ...
    FAIL  grid         6 of 7 items passed, 101 s
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed, 209 s
            fail opens: 1 of 48089 nets open: VSS (FILLER_566_2840/VSS on M1 at 154.413 153.900 um does not reach port VSS)
    ERROR ir           1 of 2 items passed, 605 s
            error drop/VSS: VSS is not in one piece; see the check grid
    PASS  drc          3 of 3 items passed, 693 s
            note: 15017 markers lie in 12 rules that stock blocks break too, and are not judged

Corners, constrained, exceptions, clocks and sdc pass too, and antenna does
not apply. signoff's CORE-class leakage under the bench's workload
(`tools/signoff_leakage.py` on `power/instances.tsv`) fell from 64.239 to
19.951 uW (-68.9%).

| check | baseline | pass 6 |
|---|---|---|
| slack | 36 of 36 | 36 of 36, worst setup +0.69 ps at SS, worst hold +5.35 ps at FF |
| electrical, slew pins SS / TT / FF | 153 / 71 / 32 (fails) | 129 / 45 / 0 (fails, none added) |
| routing, placement, equiv, frozen, parasitics, power | pass | pass |
| drc (52 of 256 windows) | pass, 15,012 unjudged markers | pass, 15,017 unjudged markers |
| grid, VSS pins cut off | 151 (fails) | the same 151 (fails) |
| lvs, open nets | VSS (fails) | VSS (fails) |
| ir | error, VSS not in one piece | the same |
| cell area (um2) | 6,457.8 | 6,364.6 |

Every bar that the baseline meets is met, and the grid, lvs and ir checks
fail on the same cut-off VSS rails as on the baseline (known issue 8). The
result has five unjudged DRC markers more than the baseline, where pass
5's had ten fewer than the baseline. They lie in rules that signoff does not judge, and they were
not compared with the baseline's rule by rule.

## Time

| step | minutes |
|---|---|
| baseline judgement, extraction, library, export | 5.7 |
| optimize (relaxation 5.7, recovery 17.6, recovery on OpenSTA's timing 1.6, buffer removal 7.4, sweep 18.5) | 51.0 |
| OpenSTA checks and sweep | 3.3 |
| replay and route, round 1 | 31.2 |
| judgement and back-out | 8.0 |
| replay and route, round 2 | 30.7 |
| judgement, closure and judgement of the closed result | 16.7 |
| Vt-only replay and judgement | 3.4 |
| records and reports | 4.4 |
| **pass** | **154.4** |

The pass misses the hour (known issue 1) by more than pass 5 did
(99.0 minutes). Each step ran slower on this run's machine (15 cores,
Xeon at 2.00 GHz): the engine's single-threaded relaxation and sweep took
about a fifth longer, the detailed route of round 1 took 26.7 minutes
(5 h 17 min of CPU time, 19.3 GB at its peak) where pass 5's whole round
took 17.7, and the empty change list's route 33.5 minutes. The code
of these steps is the same in both passes, apart from the 1.6 minutes of
the recovery on OpenSTA's timing.

## Against pass 5

Pass 6 kept 23 fewer removals than pass 5 (1,174 against 1,197) and made
more Vt changes in its closure (24 against 15). Its signoff cut is 68.9%
against 69.1%, and its margins are +0.69 ps of setup and +5.35 ps of hold
against +0.35 and +5.06. The OpenSTA timing after the recovery changed
neither the share of the check nor the depth of the first route's miss.
