# Relaxation convergence

The relaxation did not settle on imgpipe. From its third iteration the
leakage swung between two values, so imgpipe's configuration kept two
iterations and the recovery and the sweep did the rest
(`runs/imgpipe_correlation.md`, section Relaxation on imgpipe). Commit
`e312280` makes the engine write `relax/iterations.tsv` on every run, one row
per iteration (the specification, section Relaxation record), and the cause
below was read from it. Commit `160de48` is the fix, and commit `76c8568`
sets the default iteration count that the imgpipe curve below gave.

The reduced block's start is `build/imgpipe_reduced/rvt` of the `relax`
worktree, built by `make imgpipe-reduced CORES=3`. Its `6_final.odb`
(`7d5c01d1...`) is the one that CI runs 11 to 15 started from. Every run
below used a copy of the block's configuration with `threads = 3` (4 on
imgpipe) and its own work folder under `build/pwrec/`.

## Cause

`tools/relax_only.py` (commit `0cc8b4f`) runs the engine's relaxation on
the export of an earlier optimize, with no timer process. On the reduced
block's export, 30 iterations with the engine of commit `e312280`, before
the fix, gave:

| iterations | cells changed | of them back to the master of two iterations before | arc weight change | endpoint multiplier change | setup multipliers (units) |
|---|---|---|---|---|---|
| 1 to 5 | 437 to 642 | 0 to 76% | 0.98 to 1.40 | 0.29 to 1.04 | 71 to 939 |
| 6 to 13 | 325 to 451 | 65 to 88% | 0.68 to 0.90 | 0.10 to 0.24 | 768 to 1,015 |
| 14 to 30 | 411 to 461 | 89 to 99% | 0.64 to 0.68 | 0.04 to 0.13 | 1,066 to 1,534 |

From the fourteenth iteration almost every cell that moves goes back where it
was two iterations before, and the standard-cell leakage alternates between
about 3.0 and 3.2 uW with the worst setup slack at -86.7 and -41.0 ps. The
endpoint multipliers settle (a change of 4 to 13% per iteration), but the arc
weights that price the cells change by two thirds every iteration. The
weights are redistributed from scratch each iteration, and an endpoint's flow
goes to its worst path of the moment, in proportion to `exp(-gap / 5 ps)`.
The path that had the flow is fast after the iteration, another path is the
worst, the flow moves there, and the cells of the first path fall back to
low leakage. On the reduced block the step of the multipliers was not the
cause, since they barely move once the swing has set in. On imgpipe it adds
to the swing (section imgpipe).

The record also showed that the accounts below their floor never cleared
(126 to 255) and that the setup multipliers grew without end. The worst of
those accounts after 30 iterations of a first fix of the weights alone were
SRAM address pins and `cur_word` registers whose paths were SLVT throughout
apart from their launching register, `u_core.u_cfg.width[0]`, which had gone
from DFFHQx4 SLVT to RVT. The distribution stopped at registers without
giving their clock-to-output arcs any weight, so every launching register
took its lowest-leakage flavor in every iteration.

## Fix

Commit `160de48` changes the relaxation only (the specification, section
Multiplier update):

- The arc weights and slew sensitivities that price iteration k are the
  mean of the k distributions so far. A mean of flows that each conserve
  flow at every cell conserves it too.
- A register's clock-to-output arcs take the flow of its outputs, and the
  flow ends there.
- An endpoint's shortfall is clipped to one window (three guard bands), so
  one iteration moves its multiplier by at most one price unit over the
  square root of k. Unclipped, the first iteration's -82 ps priced the
  reduced block's endpoints at 419 units in total after the second.
- The relaxation stops early only when no cell moves and no account is
  below its floor.

`tests/test_relax_convergence.py` has six cases written from the
specification's statement. Two branches of six and five SLVT inverters from
one register into a NAND2 and a flop at +40 ps swing between SLVT and RVT
for 40 iterations before the fix (11 cells each iteration, all of them
back, setup -46.6 and -20.3 ps) and settle in five iterations after it, all
LVT at +26.3 ps. The other cases check the mean's flow, the launching
register's weight at +20 and +35 ps and the clipped step. All six failed on
the code before the fix and pass after it.

On the reduced block's export, with no timer update, the engine's whole
optimization (relaxation, recovery, buffer removal and sweep) predicted
this standard-cell leakage. The driver became `tools/relax_only.py
--whole`. The partial fixes were switches in a scratch copy of the
relaxation, which is not kept, and the committed fix gave the 16-iteration
row of the fix exactly (1.1984 uW).

| relaxation | iterations | cell leakage after the sweep (uW) | recovery reverts |
|---|---|---|---|
| before the fix | 2 | 1.934 | 85 |
| before the fix | 16 | 1.824 | 60 |
| mean weights only | 16 | 1.705 | 23 |
| register flow only | 16 | 2.037 | 50 |
| mean weights and register flow | 16 | 1.327 | 4 |
| the fix (the above and the clip) | 8 / 16 / 24 / 40 | 1.449 / 1.198 / 1.222 / 1.203 | 13 / 10 / 0 / 3 |

A step of 1/k in place of 1/√k made it worse (1.616 uW at 16 iterations with
the mean and the register flow, 1.331 with the clip too), and so did using
the slew sensitivities of the output net's sinks in the local cost (1.215
uW, see the end of this record). The start is 3.834 uW by the engine's
Liberty sum.

## Reduced block, with the timers

`pwrec optimize` with the block's 16 iterations and a timer update after
the eighth and the sixteenth, before the fix (`reduced_before16`) and after
it (`reduced_after16`, whose record and change list the pass below
repeated exactly). Cell leakage is the engine's, SRAMs excluded.

| iteration | before: cells changed | back | cell leakage (uW) | worst setup SS (ps) | below floor | after: cells changed | back | cell leakage (uW) | worst setup SS (ps) | below floor |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 506 | 0 | 1.891 | -82.38 | 202 | 531 | 0 | 2.426 | -82.38 | 192 |
| 2 | 455 | 260 | 2.961 | -77.74 | 418 | 280 | 86 | 2.756 | -27.17 | 20 |
| 3 | 642 | 200 | 4.194 | -122.68 | 196 | 96 | 25 | 2.942 | 2.85 | 4 |
| 4 | 626 | 474 | 3.881 | -36.49 | 130 | 61 | 19 | 2.867 | 16.26 | 4 |
| 5 | 437 | 220 | 3.672 | -44.54 | 166 | 51 | 9 | 2.604 | 1.50 | 4 |
| 6 | 349 | 298 | 3.509 | -36.49 | 126 | 49 | 2 | 2.400 | -2.91 | 8 |
| 7 | 325 | 280 | 3.436 | -56.19 | 180 | 35 | 4 | 2.277 | -10.17 | 10 |
| 8 | 343 | 281 | 3.368 | -36.49 | 126 | 40 | 5 | 2.193 | -9.69 | 14 |
| 9 | 331 | 278 | 3.058 | -82.14 | 202 | 44 | 7 | 2.093 | -6.37 | 8 |
| 10 | 343 | 296 | 3.288 | -36.57 | 142 | 47 | 3 | 1.834 | -1.01 | 18 |
| 11 | 354 | 295 | 3.039 | -53.61 | 190 | 41 | 4 | 1.704 | 0.47 | 20 |
| 12 | 359 | 314 | 3.165 | -38.69 | 248 | 35 | 8 | 1.639 | 1.36 | 22 |
| 13 | 444 | 292 | 2.852 | -131.09 | 250 | 32 | 7 | 1.568 | -5.86 | 28 |
| 14 | 504 | 400 | 3.357 | -38.55 | 245 | 34 | 4 | 1.500 | -5.86 | 24 |
| 15 | 486 | 451 | 3.068 | -64.12 | 216 | 32 | 8 | 1.543 | 3.29 | 24 |
| 16 | 475 | 444 | 3.324 | -38.69 | 255 | 31 | 8 | 1.502 | -11.19 | 32 |

Worst hold at FF stayed between +9.6 and +14.8 ps before and rose from +4.1
to +13.7 ps after. On OpenSTA's timing after the sixteenth iteration's
update the worst setup slack was -37.98 ps with 250 accounts below floor
before, and -11.13 ps with 30 after.

| whole optimize step | before | after |
|---|---|---|
| cell leakage after the sweep, engine (uW) | 1.944 | 1.235 |
| predicted worst setup SS / hold FF (ps) | +7.24 / +8.72 | +7.00 / +9.03 |
| recovery reverts, then on OpenSTA's timing | 48, 0 | 21, 1 |
| OpenSTA check reverts | 21 of 436 (4.8%) | 3 of 522 (0.6%) |
| change list (vt / size / remove) | 318 / 4 / 94 | 424 / 8 / 88 |
| optimize step, wall time (s) | 293 | 229 |

`pwrec run` of the fixed code (`reduced_pass`, with `tools/null_route.py`
beside it) delivered its first round in 13.4 minutes with every bar met:

    pwrec: delivery: round1 meets every bar with 1.720 uW; vt_only meets every bar with 2.516 uW
    pwrec: pass done in 13.4 min, delivered round1, bars met, list delivered_changes.txt
    standard-cell leakage at least 15% below base           typical   5582684.060       1719968.611    yes  cut 69.19%

CI run 15 (commit `3e8ba31`, the relaxation before the fix) cut 42.63% on
the same start, to 3.203 uW. `tools/pass_summary.py --gate` passed on the
new result, and signoff's equiv and frozen checks passed on its database.

## imgpipe

The start is the frozen RVT baseline,
`/var/cache/jhumar-pwr/build/imgpipe/rvt/results/asap7/imgpipe/base/6_final.odb`,
read only. `pwrec optimize` of the fixed code ran with 24 iterations and
imgpipe's timer update every 6 (`imgpipe_after`, 4 threads, beside a
full-size pass of drop 2, a full-size pass of the entropy coder and three
stock-flow routes, with the machine swapping). The curve before the fix is
`tools/relax_only.py` with the engine of commit `e312280` on that run's
export, 12 iterations with no timer update
(`build/curves/imgpipe_before12.tsv`). Its first two iterations are those of pass 6, which ran the same engine on the
same start with two iterations (6,094 and 9,731 cells, 3,876 and 698
accounts below floor), so pass 6's figures stand for today's default below.

| iteration | before: cells changed | back | cell leakage (uW) | worst setup SS (ps) | below floor | setup multipliers (units) | weight change | after: cells changed | back | cell leakage (uW) | worst setup SS (ps) | below floor | setup multipliers (units) | weight change |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 6,094 | 0 | 8.28 | -395.46 | 3,876 | 42 | - | 6,098 | 0 | 8.43 | -395.46 | 3,702 | 42 | - |
| 2 | 9,731 | 3,022 | 62.90 | -145.44 | 698 | 12,201 | 1.00 | 8,534 | 1,586 | 33.01 | -112.52 | 134 | 3,454 | 0.99 |
| 3 | 10,256 | 7,019 | 36.77 | -178.53 | 1,385 | 6,221 | 2.25 | 3,283 | 297 | 34.73 | 17.62 | 0 | 1,095 | 0.36 |
| 4 | 8,428 | 5,974 | 43.21 | -240.01 | 1,088 | 5,764 | 1.64 | 1,457 | 319 | 31.76 | -8.94 | 12 | 149 | 0.33 |
| 5 | 8,677 | 5,762 | 32.92 | -217.44 | 1,261 | 5,119 | 1.73 | 1,018 | 120 | 28.82 | 5.22 | 4 | 73 | 0.24 |
| 6 | 8,208 | 7,042 | 38.27 | -256.03 | 1,784 | 5,020 | 1.61 | 713 | 57 | 26.17 | -5.93 | 6 | 17 | 0.20 |
| 7 | 8,839 | 6,991 | 33.08 | -217.49 | 1,372 | 5,708 | 1.65 | 660 | 19 | 23.65 | 1.68 | 10 | 3 | 0.17 |
| 8 | 8,827 | 8,086 | 37.36 | -256.02 | 1,883 | 5,528 | 1.67 | 555 | 13 | 21.68 | -2.10 | 16 | 2 | 0.14 |
| 9 | 8,964 | 7,931 | 33.29 | -217.48 | 1,334 | 6,229 | 1.69 | 479 | 10 | 20.36 | -6.74 | 24 | 4 | 0.12 |
| 10 | 8,948 | 8,245 | 36.65 | -256.13 | 2,439 | 6,015 | 1.68 | 417 | 11 | 19.49 | -6.33 | 12 | 9 | 0.11 |
| 11 | 9,120 | 8,088 | 32.84 | -217.54 | 1,388 | 7,185 | 1.66 | 333 | 21 | 18.81 | -8.30 | 16 | 7 | 0.10 |
| 12 | 9,206 | 8,647 | 37.88 | -256.13 | 2,029 | 6,811 | 1.69 | 323 | 18 | 18.18 | -20.53 | 18 | 9 | 0.09 |
| 13 | | | | | | | | 314 | 22 | 17.59 | -19.27 | 28 | 10 | 0.08 |
| 14 | | | | | | | | 280 | 34 | 17.15 | 0.47 | 14 | 12 | 0.08 |
| 15 | | | | | | | | 267 | 26 | 16.77 | -30.04 | 40 | 11 | 0.07 |
| 16 | | | | | | | | 286 | 32 | 16.36 | -24.15 | 44 | 15 | 0.07 |
| 17 | | | | | | | | 259 | 46 | 16.03 | -9.50 | 20 | 20 | 0.06 |
| 18 | | | | | | | | 248 | 47 | 15.80 | -11.66 | 26 | 18 | 0.06 |
| 19 | | | | | | | | 262 | 43 | 15.56 | -5.92 | 30 | 16 | 0.05 |
| 20 | | | | | | | | 260 | 50 | 15.35 | -8.59 | 34 | 18 | 0.05 |
| 21 | | | | | | | | 255 | 46 | 15.13 | -0.83 | 22 | 20 | 0.05 |
| 22 | | | | | | | | 253 | 34 | 14.88 | -17.84 | 58 | 20 | 0.05 |
| 23 | | | | | | | | 241 | 57 | 14.72 | -2.48 | 30 | 25 | 0.04 |
| 24 | | | | | | | | 260 | 53 | 14.53 | -15.51 | 46 | 24 | 0.04 |
| 25 | |  | |  | |  | | 222 | 48 | 14.45 | -14.84 | 56 | 27 | 0.04 |
| 26 | |  | |  | |  | | 283 | 56 | 14.30 | -16.12 | 42 | 31 | 0.04 |
| 27 | |  | |  | |  | | 259 | 72 | 14.23 | -9.01 | 26 | 32 | 0.04 |
| 28 | |  | |  | |  | | 291 | 59 | 14.11 | -9.14 | 30 | 31 | 0.03 |
| 29 | |  | |  | |  | | 305 | 68 | 13.94 | -4.51 | 32 | 28 | 0.03 |
| 30 | |  | |  | |  | | 257 | 58 | 13.76 | -10.65 | 34 | 27 | 0.03 |
| 31 | |  | |  | |  | | 274 | 70 | 13.66 | -32.53 | 42 | 27 | 0.03 |
| 32 | |  | |  | |  | | 345 | 49 | 13.47 | -4.65 | 48 | 28 | 0.03 |
| 33 | |  | |  | |  | | 367 | 61 | 13.27 | -18.71 | 44 | 28 | 0.03 |
| 34 | |  | |  | |  | | 276 | 70 | 13.20 | -7.75 | 46 | 30 | 0.03 |
| 35 | |  | |  | |  | | 243 | 65 | 13.11 | -6.65 | 54 | 31 | 0.03 |
| 36 | |  | |  | |  | | 242 | 66 | 13.05 | -11.44 | 28 | 31 | 0.03 |
| 37 | |  | |  | |  | | 280 | 56 | 12.93 | -5.50 | 32 | 27 | 0.03 |
| 38 | |  | |  | |  | | 249 | 53 | 12.82 | -0.24 | 28 | 26 | 0.02 |
| 39 | |  | |  | |  | | 231 | 54 | 12.67 | -15.45 | 74 | 24 | 0.02 |
| 40 | |  | |  | |  | | 219 | 62 | 12.60 | -7.56 | 58 | 28 | 0.02 |

Rows 25 to 40 come from a second `pwrec optimize` with 40 iterations
(`imgpipe_after40`), whose first 24 rows were those above to the last
digit. The test mode's worst setup slack equals the func mode's to 0.001 ps
in every row, and the worst hold slack at FF stays at +13.85 ps
throughout, both ways. The standard cells leak 47.15 uW at the start by
the engine's Liberty sum, and the SRAMs 1,546.80 uW.

Before the fix the swing is the reduced block's, only larger. From the third
iteration 66 to 94% of the 8,200 to 10,300 cells that move go back, the
leakage alternates between about 33 and 37 uW, and the arc weights move by
1.6 to 2.3 times their sum each iteration. The endpoint multipliers also
move by 32 to 59% per iteration from the fourth, on a sum of 5,000 to
12,200 units that the unclipped second step set by pricing 4,124 endpoints
at once.

After the fix no account is below its floor at the third iteration, and 4
to 74 are in the later ones. The cells that move fall to about 250 (0.5% of
the 48,373 movable cells) by the 17th iteration and stay there, and the
weights change by 4 to 12% from the 9th. The leakage still falls by about
0.2 uW (1.3%) per iteration at the 24th. From the 12th iteration the
engine's worst slack swings between -33 and +0.5 ps.
OpenSTA's worst setup slack after the updates was -5.43, -20.74, -11.71
and -15.52 ps (8, 18, 26 and 46 accounts below floor), and after those of
the 30th, 36th and 40th iterations -10.56, -11.41 and -7.54 ps (32, 28 and
56).

The whole optimize step, today's two iterations (pass 6, `runs/imgpipe_pass6.md`,
its `pass.json`) against the fixed relaxation's 24 and 40:

| whole optimize step | before, 2 iterations | after, 24 iterations | after, 40 iterations |
|---|---|---|---|
| end of the relaxation: cell leakage (uW), accounts below floor | 62.90, 698 | 14.53, 46 | 12.60, 58 |
| recovery reverts (time) | 204 (17.6 min) | 43 (1.0 min) | 39 (2.0 min) |
| recovery on OpenSTA's timing | 0 below floor | 0 below floor | 0 below floor |
| buffers removed | 1,238 of 1,900 | 1,209 of 1,900 | 1,219 of 1,900 |
| sweep moves taken | 8,061 of 12,610 | 4,249 of 8,276 | 2,611 of 6,293 |
| engine cell leakage after the sweep (uW) | 15.30 | 10.15 | 9.85 |
| predicted worst setup SS / hold FF (ps) | +6.99 / +7.02 | +7.00 / +7.02 | +7.00 / +7.02 |
| OpenSTA check reverts | 172 of 6,992 (2.5%) | 183 of 7,550 (2.4%) | 156 of 7,252 (2.2%) |
| change list (vt / size / remove) | 5,591 / 137 / 1,238 | 6,125 / 159 / 1,209 | 5,825 / 163 / 1,219 |
| cell leakage of the change list, engine's Liberty sum (uW) | 15.11 | 10.47 | 10.12 |
| the same for the Vt-only list (uW) | 15.77 | 11.10 | 10.90 |
| engine time: relaxation, recovery, buffers, sweep (min) | 5.7, 17.6 + 1.6, 7.4, 18.5 | 33.8, 1.0 + 2.0, 9.2, 16.2 | 45.8, 2.0 + 1.3, 9.3, 13.4 |
| engine time in all (min) | 51.0 | 62.3 | 72.0 |

The change lists' leakage is the start's 47.15 uW less what their edits
save by the engine's Liberty tables, after the OpenSTA checks and the
timers' own sweep (`tools/list_leakage.py` on each run's `changes.txt` and
`changes_vt.txt`):

    build/pwrec/imgpipe_after/changes.txt: 7493 edits save 36.6798 uW, 10.4695 uW left
    build/pwrec/imgpipe_after40/changes.txt: 7207 edits save 37.0324 uW, 10.1169 uW left
    /var/cache/jhumar-pwr/build/pwrec/imgpipe/changes.txt: 6966 edits save 32.0353 uW, 15.1140 uW left

The run's log, at the end of the relaxation and after it:

    pwrec optimize: relaxation 24: 260 swaps (0 sizes, 53 back), 46 accounts below floor, cell leakage 14.5332 uW, worst setup -15.51 ps, worst hold 13.85 ps, setup multipliers 106 summing to 24.2 units, 46.8 s
    pwrec optimize: timing recovery reverted 43 steps, 0 accounts could not be recovered, 60.8 s
    pwrec optimize: leakage sweep took 4249 of 8276 moves, 972.96 s
    pwrec: timer check reverted 183 of 7550 edits
    pwrec: change list: 6125 vt, 159 size, 1209 remove

With 24 iterations the fixed relaxation ends 31% below today's two
iterations on the change list and 30% on the Vt-only list, with the same
predicted margins and the same share of OpenSTA reverts. Its engine takes
11 minutes longer. The 22 more iterations cost 28 minutes, and the two
recoveries took 16 fewer. Sixteen more iterations lower the relaxation's
own leakage by 13%, but the sweep takes most of that gain anyway, and after
it the engine's figure is 2.9% lower (the change list's 3.4%) for another
9.7 minutes of engine time. The curve itself has settled well before the
24th iteration: the cells that move fall to about 250 by the 17th and stay
there, and the weights change by under 5% from the 21st. The default is
therefore 24 iterations, in the configuration code, the specification and
imgpipe's configuration, whose timer update every 6 stays. The reduced
block keeps its 16.

## Not run, and left alone

No `pwrec run` has routed a change list of the fixed relaxation on
imgpipe, so its cut in sign-off, the route's misses and the pass time are
not known. The figures above are the engine's and OpenSTA's on the start
parasitics. Only the reduced block was routed and judged. CI has not run
the fixed code, and neither `make faults` nor `.ci/run` was run after it.
`make unit-early` passed on commit `76c8568` (326 tests). The engine time of
a full-size pass grows by 11 minutes with the new default, and the pass
already misses its hour (known issue 1).

The fixed relaxation still does not come to rest. About 1% of the movable
cells on the reduced block and 0.5% on imgpipe keep moving, and the
engine's worst slack in the later iterations swings between about -33 and
+7.5 ps, which the recovery then closes (43 reverts on imgpipe). The
endpoint multipliers change by 31 to 74% per iteration on imgpipe from the
tenth, on a sum of 7 to 25 units. The
engine's leakage at the end of the relaxation still falls by about 1.3%
per iteration at the 24th and 0.6% at the 40th.

Two faults of the local cost were found on the way and left alone. The
slew term looks up the back-propagated sensitivity at the cell's own output
pins, where there is none, since the sensitivities sit on input pins. So
the term never adds to the cost (on the reduced block none of the 2,497
movable cells found one). Summing the sensitivities of the output net's
sinks instead gave 1.215 uW after the sweep against the fix's 1.198 on the
reduced export, so it was not taken. The capturing register's setup time
depends on its flavor, and no term of the local cost prices it.

With the fix, the OpenSTA check of the reduced block's Vt-only list
reverted 57 of 424 edits against 11 of 318 before, and why was not looked
into. The Vt-only result still met every bar in the pass above (2.516 uW).
