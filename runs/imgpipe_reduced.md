# imgpipe_reduced pass

The reduced block is imgpipe with STAGES=1, TAPS=3, PIX=2, COEF=3 and
FIFO_LOG2=2: one 3x3 filter stage, two fakeram7_256x32 line buffers and
2-bit pixels. It replaces the block with 4-bit pixels (3,742 cells), which
was above the plan's 1,500 to 3,000 cells and kept CI at 29 to 31 minutes.

## Parameters

Cells were counted after synthesis (`synth_stat.txt` of the stock flow's
synthesis step), before any layout was run.

| PIX | FIFO_LOG2 | cells after synthesis | flip-flops |
|---|---|---|---|
| 4 | 2 | 3,816 | 541 |
| 3 | 2 | 3,124 | 465 |
| 2 | 2 | 2,510 | 389 |

FIFO_LOG2=1 does not elaborate in the slang front end. TAPS and COEF stay,
because the model's tests use a 3x3 window and a 3-bit coefficient. The
reduced bench vectors were regenerated from the model, one model test now
uses pixel values that fit any width, and signoff's design and bench checks
pass on the new RTL (12 of 12 bench runs).

## Baseline

`imgpipe_reduced_placement.png` shows the routed baseline of CI run 6,
colored by flavor (RVT blue, LVT green, SLVT red, SRAM grey).

The stock flow ran with RVT first on a 50 um square die; at 44 um the SRAMs
do not fit the core (IFP-0002). At 450 ps the timing repair after the clock
tree stopped at -22.3 ps on an SRAM address pin, while 500 and 540 ps met
there, so the period stays at 500 ps. The figures below are the pass's own
judgement of the start on fresh extraction.

| figure | value |
|---|---|
| standard cells (CORE class) | 2,629 |
| standard-cell area | 360.4 um2 |
| setup worst slack, SS, both modes | +10.1 ps (2.0% of the period) |
| hold worst slack, FF, both modes | +14.0 ps, no violation |
| TT standard-cell leakage | 5.583 uW |
| SRAM leakage, excluded | 257.8 uW |

## Pass

The pass ran with the pwrec code of commit `3ea7f1a` and
`blocks/imgpipe/pwrec/reduced.toml` of commit `601b4c9` (16 relaxation
iterations, six threads). CI runs 1 to 3 below repeated it from a clean
clone with the same figures.

The engine proposed 316 Vt changes, 3 downsizings and 89 removals. The
OpenSTA check on the start parasitics reverted 229 of those 408 edits. All
three sweep batches (103, 116 and 122 Vt steps) left four endpoints below
their floor after their repairs and were dropped whole. The delivered list
of 141 Vt changes and 38 removals was routed once with no router violation
and met every bar.

| result | TT std-cell leakage (uW) | cut | area (um2) | setup WS, SS (ps) | hold WS, FF (ps) | bars missed |
|---|---|---|---|---|---|---|
| baseline | 5.583 | | 360.4 | +10.1 | +14.0 | |
| round 1 delivered, code of `3ea7f1a` | 4.638 | 16.9% | 357.6 | +5.6 | +5.8 | none of 36 |
| round 1 delivered, code of `93dd1c4` | 4.762 | 14.7% | 357.8 | +6.1 | +5.8 | leakage |

In every CI run signoff's equiv and frozen checks pass on the delivered
database, and the 22 dont-touch cells of the start keep their masters and
places.

With the code of commit `93dd1c4` (CI run 4), which adds the merged-net
slew margin, the OpenSTA electrical check and the new delivery rule, the
list held 124 Vt changes and 35 removals after the OpenSTA checks. The
three sweep batches were again dropped, each for four endpoints. The routed round met every bar but the
leakage cut, 5.583 to 4.762 uW (14.7%), and was delivered ahead of the
Vt-only list (4.777 uW), which missed the cut as well. Setup worst slack
ended at +6.1 ps (SS) and hold at +5.8 ps (FF), with 357.8 um2 of cell
area. The gate lists the leakage cut as a miss and passes.

With the timer correlation fixes merged (CI run 6, commit `54d342a`), the
OpenSTA check reverted 30 of the engine's 423 edits (7.1%), against 229 of
408 before, and kept all three sweep batches, though they held only 7 Vt
steps. The check left endpoints below their floor, and round 1 failed setup
at SS (worst -11.3 ps on 3 endpoints). The back-out reverted 15 edits (14
removals and a resize), round 2 still missed by 6.0 ps, and three in-place
Vt changes closed it. The closed result was delivered:

| result, commit `54d342a` | TT std-cell leakage (uW) | cut | area (um2) | setup WS, SS (ps) | hold WS, FF (ps) | bars missed |
|---|---|---|---|---|---|---|
| round 1 | | | 352.7 | -11.3 | +7.0 | setup |
| round 2 | | | 354.0 | -6.0 | +9.1 | setup |
| closed, delivered | 3.277 | 41.3% | 354.0 | +0.4 | +9.1 | none of 43 |
| Vt-only list | 3.727 | 33.2% | 360.4 | +7.0 | +14.7 | none of 43 |

That pass took 12.5 minutes, with two routes of about three minutes each.
CI run 7 (commit `5022e9a`, every core for the flow and twelve threads for
the pass) gave the same figures in 11.1 minutes.

With the merged-net timing of commit `ad25664` and `871ae5a` (CI run 9,
commit `0430687`), which times a merged net from the driver's waveform on
the joined network and early paths with the low end of each pin's
capacitance, the OpenSTA check reverted 43 of the engine's 433 edits
(9.9%) and left no endpoint below its floor. The first route met every bar,
so the pass routed once, in 7.3 minutes. The list held 303 Vt changes,
3 downsizings and 95 removals, and round 1 was delivered at 3.279 uW, a
cut of 41.3%, ahead of the Vt-only list at 3.700 uW.

With the allowance for the rebuilt merged net (late resistance times 2,
early times 0.5), the stricter in-place closure and the timer update after
the timing recovery (CI run 11, commit `b7d611c`), the OpenSTA check
reverted 21 of the engine's 436 edits (4.8%). The list held 318 Vt
changes, 4 downsizings and 94 removals, the first route met every bar, and
round 1 was delivered at 3.203 uW, a cut of 42.6%, ahead of the Vt-only
list at 3.510 uW:

    pwrec: timer check reverted 21 of 436 edits
    pwrec timer: joined the parasitics of 88 merged nets, resistance times 2 late and 0.5 early
    pwrec: delivery: round1 meets every bar with 3.203 uW; vt_only meets every bar with 3.510 uW

The relaxation took 45 s of the engine's 73 s. Timing recovery took 12 s,
against 275 s on the earlier block, which started below zero slack. The
two routes dominate the pass.

| step | alone, six threads (min) | in CI run 1 (min) |
|---|---|---|
| baseline judgement | 0.5 | 1.1 |
| extraction, library, export | 0.6 | 0.9 |
| optimize | 1.2 | 1.5 |
| OpenSTA check and sweep | 0.3 | 0.4 |
| empty change list's route | 4.7 | 2.3 (waiting for it) |
| route of round 1 | 4.9 | 3.2 |
| judgement of round 1 | 0.3 | 0.2 |
| whole pass | 12.9 | 10.3 |

In CI the empty change list is routed beside the pass (`tools/null_route.py`).
The pass waited for it before routing round 1 until commit `695bc69`, and
now waits only before comparing round 1 with the start.

## CI time

Each run is `.ci/run` in a fresh clone of the branch with an empty HOME and
no build folder. Run 1 routed the empty change list on three threads and
checked the inputs twice; commit `28cae5c` gave that route four threads and
left the input check to the pass.

| run | commit | load average | flow (min) | pass (min) | whole CI |
|---|---|---|---|---|---|
| 1 | `f5e8192` | 25 to 35 | 11.9 | 10.3 | 23.3 min |
| 2 | `28cae5c` | 11 to 19 | 12.1 | 6.9 | 19.7 min |
| 3 | `28cae5c` | 10 to 13 | 10.3 | 7.6 | 18.6 min |
| 4 | `93dd1c4` | 5 to 7 | 9.8 | 6.9 | 17.3 min |
| 5 | `3c69076` | 3 to 7 | 9.9 | 7.1 | 22.8 min |
| 6 | `54d342a` | shared with another flow | about 10 | 12.5 | 23.6 min |
| 7 | `5022e9a` | shared with a full-size pass | 9.8 | 11.1 | 22.6 min |
| 8 | `06db1d6` | shared with a full-size pass's engine | about 8 | 9.4 | 19.5 min |
| 9 | `0430687` | 5 to 8, beside a full-size pass's engine | 10.2 | 7.3 | 18.4 min |
| 10 | `063a76d` | beside two sign-off runs with drc | 12.0 | 6.0 | 18.6 min |
| 11 | `b7d611c` | beside a full-size pass's engine | 9.1 | 6.6 | 16.4 min |
| 12 | `41f7fb5` | beside the stock full-size flow on seven cores | 14.0 | 13.4 | 28.4 min |
| 13 | `deccf3a` | beside the stock full-size flow on seven cores | 14.7 | 11.8 | 27.5 min |
| 14 | `75de4b4` | 2 to 7, nothing else running | 17.3 | 12.9 | 31.0 min |
| 15 | `3e8ba31` | beside three stock-flow routes and two other runs | 22.3 | 19.5 | 43.2 min |
| 16 | `4e5f343` | 10 to 17, beside both stock flows of the entropy coder | 6.5 | 4.7 | 11.6 min |
| 17 | `9db668a` | 0 at the start, nothing else running | 5.6 | 3.4 | 9.5 min |
| 18 | `2c47260` | beside the stock full-size flow on seven cores | 7.0 | 4.2 | 11.7 min |

Runs 16 to 18 ran on the current machine (15 cores, AMD EPYC), which
replaced the one of runs 12 to 15 and its rehearsals; in each the pass cut
69.19% in one route, 365 early tests passed and 22 fault rows were
caught. In run 18 the pass and the correlation each found the flow up to
date before they started.

Runs 12 to 14 ran on a slower machine (15 cores, Xeon at 2.00 GHz),
runs 12 and 13 beside the stock flow's rebuild of the full-size baseline
and run 14 with nothing else running, and all three miss the aim. Run 14's
flow took longer than those of the loaded runs, so the machine's speed
varies as well. Their passes met every bar with the same cut as run 11
(42.63%), and run 13 is the first with `pwrec judge`, `pass.log` and the
hold rows of `endpoint_changes.tsv`.

Runs 2 to 4 meet the aim of twenty minutes with little margin, and run 1
shows how far a busy machine moves it. Run 4 ran the latest pass code
(see Pass). Run 5 adds the tests that judge and replay the routed reduced
block, which need the flow's result and took 5.1 minutes after it, so it
misses the aim; its pass again cut 14.7% and met every other bar (43 rows,
dont-touch nets and cells included). The flow's detailed route (3.6 min
in run 1) and global route with power recovery (2.2 min) are its largest
steps, and its sixteen other steps take 4.7 minutes together. The unit and
model tests run beside the flow, and the planted faults beside the pass.

## Where CI's time goes

The reduced flow was run with `python3 tools/flow.py imgpipe_reduced rvt
--period 500 --cores 4` at commit `a84bc46` and again at `52a2f09`, each
beside stock flows of full-size blocks on the 15-core machine of runs 12
to 14. The minutes are inflated, so the shares count. Elapsed and CPU
seconds are those of each step's log:

| step | elapsed (s) | share | CPU (s) | elapsed at `52a2f09` (s) |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | 6 | 0.6% | 6 | 6 |
| 1_2_yosys | 19 | 1.9% | 19 | 18 |
| 1_synth | 31 | 3.0% | 30 | 24 |
| 2_1_floorplan | 32 | 3.2% | 35 | 30 |
| 2_2_floorplan_macro | 32 | 3.2% | 40 | 23 |
| 2_3_floorplan_tapcell | 27 | 2.7% | 27 | 24 |
| 2_4_floorplan_pdn | 23 | 2.3% | 23 | 19 |
| 3_1_place_gp_skip_io | 29 | 2.9% | 34 | 27 |
| 3_2_place_iop | 29 | 2.9% | 29 | 22 |
| 3_3_place_gp | 40 | 4.0% | 51 | 31 |
| 3_4_place_resized | 23 | 2.3% | 24 | 30 |
| 3_5_place_dp | 32 | 3.2% | 32 | 26 |
| 4_1_cts | 56 | 5.5% | 101 | 59 |
| 5_1_grt | 160 | 16.0% | 359 | 164 |
| 5_2_route | 401 | 40.0% | 1,283 | 415 |
| 5_3_fillcell | 21 | 2.1% | 21 | 24 |
| 6_1_fill | 16 | 1.6% | 16 | 20 |
| 6_1_merge | 3 | 0.3% | 3 | left out |
| 6_report | 23 | 2.3% | 25 | 34 |
| whole flow | 17.4 min | | 2,160 | 17.1 min |

The detailed route and the global route, with its repair and power
recovery, take 56% of the flow. Each of the 16 OpenROAD steps first reads
the 30 Liberty files of three Vts at two corners, which alone took 20 s in
a separate OpenROAD run (19 s from unpacked copies), and `6_1_fill`, which
only copies `5_route.odb`, shows the same cost inside the flow. About a
quarter of the flow is therefore library reading. Metrics are already
skipped (`SKIP_REPORT_METRICS`).

CI reads three of the flow's results:

| file | read by |
|---|---|
| `6_final.odb` | the pass and its null route, the correlation, the routed tests, the faults' `pwrec check` and sign-off rows, sign-off's frozen start |
| `6_final.def` | the gate's dont-touch check (`--start-def`), `tests/test_check_changes.py` |
| `1_2_yosys.v` | sign-off's equiv |

Every step up to the final report shapes `6_final.odb`. The final report
writes it after `global_connect`, so it differs from `6_1_fill.odb`, and it
cannot go. After it the stock finish wrote the KLayout technology file and
merged the GDS, which nothing in CI reads: 8.3 s from the end of
`6_report.log` to the end of the flow, against 1.0 s now that
`tools/flow.py` stops the reduced block's finish after the final report.
The final report's own extraction and pictures after the database took
about 6 s and have no setting of their own. Both runs wrote the same
`6_final.odb`:

    a84bc46  7d5c01d155cfd4a7dc5ca9aeb5f0bc37bfb6cccf2b832e219fe1c3958e4f304c
    52a2f09  7d5c01d155cfd4a7dc5ca9aeb5f0bc37bfb6cccf2b832e219fe1c3958e4f304c

The input digest of the full-size imgpipe (rvt at 1000 ps) stays
`debb58c254d4`. On the flow of `52a2f09`, without a GDS, the routed tests
(13 passed), the pass with its gate, equiv and frozen, and the faults F07
and F19 with their clean checks all passed.

`make reduced-pass` was run under `taskset -c 0-3` after each flow. Step
times from `pass.json`:

| step | `a84bc46` (s) | `695bc69` (s) |
|---|---|---|
| baseline judgement | 51.8 | reused |
| extraction, library, export | 44.3 | 52.2 |
| optimize | 219.4 | 304.1 |
| OpenSTA checks and sweep | 22.6 | 27.8 |
| waiting for the empty list's route | 60.0 | none |
| route of round 1 | 407.2 | 518.4 |
| judgement of round 1 | 22.8 | 26.7 |
| Vt-only replay and judgement | 36.4 | 45.2 |
| input check, comparisons, delivery | 62.0 | 73.5 |
| whole pass | 15.4 min | 17.5 min |
| with the gate, equiv and frozen | 16.4 min | 18.6 min |

The second run had a busier machine (the optimization, which is Python on
one core, took 39% longer) and reused the baseline judgement of the first,
whose start database was the same. Its round 1 and the empty list's route
shared the same four CPUs, so the 60 s wait became a slower route there.
On CI's 15 cores the routes have cores of their own. The empty change
list's route and round 1's route each route the whole die again (26 and
480 violations in the first iteration, 15 and 19 CPU minutes), which is
how the replay works for a block owner and was left alone.

Beside the pass, on four CPUs each, the routed tests took 9.7 minutes
(1,700 CPU seconds, most of it the dont-touch replay's route), the faults
6.1 minutes (700 CPU seconds), of which the two rows and two clean checks
that read the layout took 2.9, and the correlation 1.2 minutes with a warm
library cache. The pass stays the longest job. A warm library cache saved
only 7 s in the engine's load (15 s against 22 s), so it is not built ahead
of the pass.

The baseline judgement and the Vt-only replay could run beside the
optimization and the route, but at full size they would add their
processes to the engine's and the router's memory (known issue 15). The
section Critical path below measures that and the other cuts again and
makes them for the reduced block only. Run 14's flow on 15 cores took as
long as these four-core runs, which was not looked into further.

## Critical path

Every job of CI was timed again at commit `29dd12b`, whose CI code main's
`dbeba73` kept, on a clean build of the reduced block. Each job ran alone,
one after another, under `taskset -c 0-3`, while stock flows of the entropy
coder and of drop 2 and a full-size pass on drop 2 held the machine at a
load average of 15 to 32. Elapsed times are therefore inflated, and the
CPU seconds, from `/usr/bin/time`, are the firmer figure. The flow wrote
the same `6_final.odb` as before (`7d5c01d1...`).

| job | beside it in CI | elapsed (s) | CPU (s) |
|---|---|---|---|
| stock flow, 18 steps | unit tests | 1,092 | 2,209 |
| unit and model tests without layout | flow | 157 | 202 |
| pass with the empty list's route, gate, equiv and frozen | the four below | 1,128 | 3,643 |
| routed tests, one process: judge and sign-off, dont-touch replay, change-list check, failing endpoints | pass | 598 (107, 390, 62, 39) | 1,722 |
| planted faults, one job | pass | 349 | 606 |
| timer correlation | pass | 55 | 123 |

CI's critical path is the flow followed by the pass, and everything else
waited beside one of them. Of the flow's 2,209 CPU seconds, 1,231 went to
the detailed route (388 s elapsed) and 401 to the global route with its
repair and power recovery (198 s). The other 16 steps took 470 s, mostly
on one core. Each of the 14 OpenROAD steps among them first reads the 32
Liberty files of both corners, which took 18 s (18 CPU seconds) in an
OpenROAD run of its own on the same CPUs, so about 250 s of the 470 is
library reading. Those steps shape the start database and were left as
the stock flow has them.

Inside the pass, each step waited for the one before:

| step | at `29dd12b` (s) | with the cuts (s) |
|---|---|---|
| input check, with the Liberty files read in Python | about 26 | 26 |
| baseline judgement, own extraction and six OpenSTA processes | 81 | beside (82) |
| extraction | 23 | 17 |
| Liberty files read in Python again for the engine | 52 | 0 |
| timers loading | 54 | 60 |
| export | 17 | 11 |
| optimization (relaxation 117 s, recovery 43, buffers 42, sweep 48) | 264 | 266 |
| OpenSTA checks and sweep | 25 | 16 |
| route of round 1 | 442 | 360 |
| judgement of round 1 | 26 | 24 |
| comparisons, guard band and delivery | 29 | 28 |
| Vt-only replay and judgement | 38 | beside (70) |
| pass after the input check (`pass.json`) | 1,052 | 782 |
| gate, then equiv and frozen | about 50 | 34, side by side |
| `make reduced-pass` | 1,128 | 842 |

The input check's time was taken from the timestamped log of the second
run. The clock of `pass.json` starts after it, and the gate follows the
pass, so the first run's figures for both are what is left of the whole.
The start's judgement is first read after round 1 is judged, and the
Vt-only list's when the delivery is chosen, so the pass had been waiting
for neither. The engine parsed the same Liberty files that the input check
had just parsed, because only the engine's copy went through the cache,
and a clean checkout has no cache. The route of round 1 varies with the
load on the four CPUs, which the empty list's route shares until it ends.

The cuts, none of which changes what a check judges:

- `overlap_judgements = true` in `blocks/imgpipe/pwrec/reduced.toml` runs
  the start's judgement beside the extraction, export and optimization,
  and the Vt-only list's replay and judgement beside the route (pwrec
  specification, section Pass time and memory). The default stays off for
  the full-size blocks.
- The input check hands its parsed library to the engine, so a pass reads
  the Liberty files in Python once.
- The four routed test files run side by side, each in its own process
  (`make unit-routed`), in 403 s on four loaded CPUs against 598 s one
  after another, so that the faster pass does not wait for them.
- The 20 planted faults without layout run beside the flow, and only F07
  and F19, which read the routed block, wait for it (`faults.py run
  --layout-ready`). On four loaded CPUs the first part took 225 s and the
  second 150 s, with 22 rows caught as before.
- Sign-off's equiv and frozen rows run beside the gate.

The change list, the Vt-only list, the delivered list and the 43 bars of
round 1 were the same, line for line, with the cuts as without them, and
the pass delivered round 1 at 3.203 uW (42.63%) again.

`optimize.workers` was tried as well. With four workers on four CPUs the
recovery took 46.8 s and the sweep 48.3 s, against 44.3 s and 42.1 s with
one, for the same change list. The reduced configuration keeps one worker.

### Rehearsals

CI was rehearsed twice on the cuts, each time with `.ci/run` in a fresh
clone and an empty HOME. The load averages are those sampled once a minute
during the run.

| commit | beside it | load average | flow (min) | pass (min) | whole CI |
|---|---|---|---|---|---|
| `4e412d1` | drop 2's stock detailed route and full-size pass, another flow's global route, and from the 13th minute two sign-off runs of the entropy coder, with up to 30 GB in swap | 9 to 63 | 12.4 | 14.9 | failed after 31.0 min |
| `73f6a4c` | full-size passes on drop 2 and the entropy coder, a full-size optimization of imgpipe, another pass's timers, the entropy coder's stock route and a sign-off DRC | 6 to 45 | 15.4 | 15.2 | passed in 31.8 min |

The first rehearsal ran the jobs beside the flow and the pass at `nice -n
10`. The pass, its gate and its sign-off rows were done 1,703 s after the
start, but with the load at 45 to 63 the routed tests at the lower priority
took until 1,861 s: the dont-touch replay 1,108 s and the judgement test
786 s, and both cases of `tests/test_check_changes.py` passed the 300 s
time-out of their `pwrec check`, whose replay check took 120 s to read the
database. CI failed with `ci: a test on the routed reduced block failed`.
Commit `73f6a4c` runs every job at normal priority again, and the time-out
was left as it is.

The second rehearsal passed. Its pass delivered round 1 at 3.203 uW
(42.63%) with 21 of 436 edits reverted by the OpenSTA check, as before, and
every bar met. 358 early tests passed, the 13 routed tests passed (the
longest, the dont-touch replay, in 759 s, which ended before the pass), the
correlation ran with 468 checks above the tolerance as in run 15, and 22
fault rows were caught. The flow wrote the same `6_final.odb` again. After
the flow, the pass with its gate and sign-off rows took 984 s and set the
end of CI.

| step of the second rehearsal | elapsed (s) |
|---|---|
| flow, beside the unit tests and the faults without layout | 929 |
| input check | 33 |
| extraction | 56 |
| timers loading | 91 |
| export | 25 |
| optimization (relaxation 136 s) | 293 |
| OpenSTA checks and sweep | 24 |
| route of round 1 | 371 |
| judgement, comparisons and delivery | 49 |
| gate, equiv and frozen | 40 |
| whole CI | 1,908 |

No rehearsal came under twenty minutes, because the machine was loaded
throughout. The flow alone took 12.4 and 15.4 minutes, no more than in runs
12 to 15 on this machine (14.0 to 22.3), and the pass after it 15 to 16
minutes. In the second rehearsal the flow's two global placements took 60
and 62 s with 206 and 198 CPU seconds on 15 threads, against 29 and 42 s on
four CPUs in the timing above, which was not looked into further. The cut
of the critical path rests on the timing of the pass on four CPUs, 286 s
for the same results, and no CI run has been timed on an idle machine with
it.

## Gate on a bad input

The 27 hold buffers that the engine had refused to remove for hold were
removed in a change list, replayed and routed on the start database, and
judged like a pass result. The result had 8 hold violations at FF in both
modes (worst -7.9 ps), and the gate failed with exit 1:

    gate: listed miss: standard-cell leakage at least 15% below base (typical): 5582684.060 -> 5579091.457 cut 0.06%
    gate: FAIL: no hold violation (func_FF): 0 -> 8
    gate: FAIL: no hold violation (test_FF): 0 -> 8

`tests/test_ci_gate.py` keeps the same judgement on hand-made tables.

## Not checked

signoff's slack, electrical, routing, drc and other layout checks were not
run on the reduced baseline or its result. The block fills only about a
quarter of its core outside the SRAMs, well below the plan's 65%.
