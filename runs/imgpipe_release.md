# Release 1.0 run on imgpipe

The release was run from a clean clone of the repository with an empty
build folder and an empty HOME, in `/var/cache/jhumar-pwr/release`. `make
imgpipe` rebuilt both stock configurations of the full-size block from the
committed files at commit `c26fe73`. The clone was then moved to commit
`0430687`, the pwrec code of release 1.0, whose block sources, constraints
and flow settings are those of `c26fe73`, and `make full` ran one pass on
the rebuilt RVT baseline. signoff 1.6d judged the delivered result in
fresh processes.

## Baseline rebuild

Both flows ran side by side on six cores each, beside a full-size pass and
two engine runs. The kernel's out-of-memory killer stopped the RVT flow in
detailed routing after 47.6 minutes (11.6 GB at the stop), while the LVT
flow's detailed route, a full-size pass and two engine runs held the rest
of the 47 GB.
`make imgpipe` nevertheless exited 0, because the target ended with a bare
`wait`. That is fixed in commit `5c60f39`. A second `make imgpipe`
(`CORES=8`) found the LVT flow up to date and resumed the RVT flow at
detailed routing.

| flow | minutes |
|---|---|
| LVT, whole flow | 79.4 |
| RVT, to the stop in detailed routing | 47.6 |
| RVT, resumed from detailed routing | 40.9 |

Both final databases are byte for byte the frozen ones that every earlier
pass started from:

    35c6cad3e44cf3079897...  release/build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb
    35c6cad3e44cf3079897...  build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb
    96ee4f36bd26d1d21d84...  release/build/imgpipe/lvt/results/asap7/imgpipe/base/6_final.odb
    96ee4f36bd26d1d21d84...  build/imgpipe/lvt/results/asap7/imgpipe/base/6_final.odb

The baseline figures and the baseline's sign-off in `runs/imgpipe_baseline.md`
and `runs/imgpipe_pass2.md` therefore stand for the release unchanged.

## Pass

`make full` ran `pwrec run blocks/imgpipe/pwrec/full.toml` (fourteen
threads) with pwrec 1.0. The machine was otherwise running the reduced
review cases and CI's reduced pass for part of the time.

The engine took 44.5 minutes (relaxation 4.3, recovery 15.3, buffer removal
6.3, sweep 18.5). With the merged-net timing of release 1.0 the OpenSTA
check reverted 154 of the engine's 6,914 edits (2.2%; pass 3 and pass 4:
963 of 7,055, 13.7%), which meets the specification's 5% on imgpipe, and
left no endpoint below its floor. The list held 5,474 Vt changes, 131
downsizings and 1,298 removals, against 1,064 removals in pass 4.

    pwrec: timer check reverted 154 of 6914 edits
    pwrec: change list: 5474 vt, 131 size, 1298 remove

The first route failed badly. 71 endpoints in func SS and 75 in test SS
failed setup, by up to 51.3 ps, and slew violators rose to 159, 75 and 52 at
SS, TT and FF (baseline 153, 71 and 32), 188 of them on one merged net
(`net1963`, whose far sinks include `place1966/A` and `place1967/A`). Both
are failures on nets that removals had merged, which OpenSTA had passed on
the joined start parasitics and which the router rebuilt. The back-out
reverted 206 edits (85 removals, 13 downsizings and 108 Vt changes). The
second route cleared the slew violators (127, 45 and 0) but left 32 and 34
endpoints up to 11.4 ps below their bar, and the in-place closure's 42 Vt
changes took them to 3 endpoints at -0.39 ps. The Vt-only list met every
bar and was delivered:

    pwrec: delivery: vt_only meets every bar with 22.821 uW; closed misses 6 safety bars with 22.402 uW
    pwrec: pass done in 131.4 min, delivered vt_only, bars met

| result | TT std-cell leakage (uW) | cut | setup WNS func SS (ps) | failing endpoints func SS | slew SS / TT / FF | area (um2) |
|---|---|---|---|---|---|---|
| baseline | 78.53 | | +3.44 | | 153 / 71 / 32 | 6,457.8 |
| round 1 | 21.60 | 72.5% | -50.68 | 71 | 159 / 75 / 52 | 6,354.3 |
| round 2, after the back-out | 22.26 | 71.7% | -11.42 | 32 | 127 / 45 / 0 | 6,362.5 |
| closed | 22.40 | 71.5% | -0.39 | 3 | 127 / 45 / 0 | 6,362.5 |
| Vt-only list, delivered | 22.82 | 70.9% | 0 | 0 | 150 / 69 / 32 | 6,457.8 |

Leakage is the pass's own judgement at default activity. The measured
guard band was 6.05 and 2.86 ps (slow and fast) after round 1, and 5.95
and 2.78 ps after round 2.

| step | minutes |
|---|---|
| baseline judgement, extraction, library, export | 4.3 |
| optimize | 44.5 |
| OpenSTA checks and sweep | 2.5 |
| empty change list's route, once per baseline | 12.4 |
| replay and route, round 1 | 19.2 |
| judgement and back-out | 15.3 |
| replay and route, round 2 | 18.6 |
| judgement, closure and judgement of the closed result | 8.9 |
| Vt-only replay and judgement | 2.5 |
| **pass** | **131.4** |

## What moved against the README

The release figures differ from pass 4 (`runs/imgpipe_pass4.md`, code of
`fcaedd0`), which delivered 5,426 Vt changes, 65 downsizings and 1,064
removals under every bar after one route. The difference is the merged-net
timing merged after pass 4 (commits `ad25664` and `871ae5a`). It made the
engine agree with OpenSTA on the start parasitics, so the OpenSTA checks
that had taken back 288 of the engine's 1,352 removals in pass 4 took back
none of its 1,298 here. Those
removals were judged on the joined networks of the start extraction, and
the router rebuilt the merged nets with longer wires and higher slews than
that model gives. Agreement with OpenSTA before the route is therefore not
enough for removals. The engine needs a model, or a margin, for the
rebuilt merged net (known issue 2).

## Sign-off

signoff 1.6d judged the delivered database in three fresh runs from the
release checkout, `-D PASS=build/pwrec/imgpipe` with
`signoff/imgpipe_pwrec.toml`: `--only
timing,placement,routing,equiv,frozen,parasitics,power,antenna` (out folder
`build/signoff/rel_main`), `--only grid,ir,lvs` (`rel_layout`) and `--only
drc` (`rel_drc`), the last two on the GDS of `make full-gds`.

    PASS  placement    4 of 4 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 95 s
    FAIL  electrical   7 of 13 items passed, 164 s
            fail slew/func/SS: 150 pins over; worst place2186/A 0.5883 ns (at most 0.32), ...
            fail slew/func/TT: 69 pins over; ...
            fail slew/func/FF: 32 pins over; worst _75040_/A2 0.3514 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  frozen       3 of 3 items passed, 187 s
    PASS  power        6 of 6 items passed, 523 s
    FAIL  grid         6 of 7 items passed, 65 s
            fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_1_9_Left_4331/VSS, ...
    FAIL  lvs          6 of 7 items passed, 154 s
            fail opens: 1 of 49263 nets open: VSS (FILLER_4_2808/VSS on M1 at 153.252 2.160 um does not reach port VSS)
            error drop/VSS: VSS is not in one piece; see the check grid
    PASS  routing      4 of 4 items passed, 740 s
    PASS  drc          3 of 3 items passed, 630 s
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
            note: 15012 markers lie in 12 rules that stock blocks break too, and are not judged
    figures: ... setup_slack_ns=0.003468 hold_slack_ns=0.013845 ...

The baseline's own sign-off (`runs/imgpipe_pass2.md`) stands, since the
rebuilt baseline is the same database. Against it:

| check | baseline | release result |
|---|---|---|
| electrical, slew pins SS / TT / FF | 153 / 71 / 32 (fails) | 150 / 69 / 32 (fails, none added) |
| grid, VSS pins cut off | 151 (fails) | the same 151 (fails) |
| lvs, open nets | VSS (fails) | VSS (fails) |
| ir | error, VSS not in one piece | the same |
| standard-cell leakage, CORE class in `power/instances.tsv` (uW) | 64.239 | 19.919 (-69.0%) |
| SRAM leakage (uW) | 1,546.800 | 1,546.800 |
| cell area (um2) | 6,457.8 | 6,457.8 |
| drc, unjudged markers in the 12 rules that stock blocks break | 15,012 | 15,012 |
| every other check run | passes | passes |

The result adds no failing item to what the baseline fails. Antenna does
not apply, since the kit has no antenna rules.
