# pwrec

pwrec recovers standard-cell leakage on routed ASAP7 blocks. It reads the routed
database, the constraints of both modes, the Liberty files of the three Vt
flavors and the extracted parasitics. It chooses a Vt and a size for every cell
together, removes buffers and hold cells whose margin routing has made needless,
and writes each edit to a change list. The change list replays on a fresh copy
of the start database, the router finishes the touched nets, and the result is
judged on fresh extraction. The engine is Python. A Tcl layer inside OpenROAD
exports the design and applies the edits.

The tool is specified in [doc/spec.rst](doc/spec.rst). The test blocks are
specified in [doc/imgpipe.rst](doc/imgpipe.rst), whose last section covers
the pipeline's second netlist drop, and [doc/entcoder.rst](doc/entcoder.rst).
The reviews of the tool's plan and of the entropy coder's plan are kept in
[doc/design_review.rst](doc/design_review.rst).

A block owner's guide to running a pass and judging its result is
[doc/user_guide.rst](doc/user_guide.rst). It was followed step by step on a
clean clone of commit `05e3d01`, and its worked example comes from that run.
Its later parts on `pwrec judge`, `pass.log` and the dont-touch patterns in
`compare` were not followed by hand. Unit tests cover them, and CI run 13
wrote the reduced pass's `pass.log`.

## Running it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the unit and model tests and the planted faults that need no
layout beside the reduced image pipeline's stock ORFS flow. Once the flow
has passed, four processes run the tests that judge or replay the routed
block side by side, beside the faults that read the block (the fault table
is `tests/faults/table.tsv`), the timer correlation on it (in
`build/pwrec/imgpipe_reduced_correlate`) and one whole `pwrec run` pass,
which prints its bar table. `.ci/run` installs numpy and pytest first. The
flow takes every core of the machine and the pass twelve threads, and the
jobs beside them run at a lower priority. CI
fails on a crash, bad input, a failing test, a correlation that cannot run,
a planted fault that no check catches and that is not listed as a miss, and
on any bar of the reduced pass except the leakage cut, which may be missed
and is then listed below. The gate in `tools/pass_summary.py` reads the
delivered result's `compare/bars.tsv` and checks the owner's dont-touch
cells in its layout, and signoff's equiv and frozen checks judge the
delivered database.

A pass on a block needs one configuration file (see the specification,
section Configuration):

    python3 -m pwrec check   blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec run     blocks/imgpipe/pwrec/full.toml
    python3 -m pwrec compare blocks/imgpipe/pwrec/full.toml BASE_JUDGE RESULT_JUDGE

| target | does |
|---|---|
| `make ci` | the CI run above |
| `make unit` | unit and model tests, after the reduced block's stock flow, whose routed database four of the test files read |
| `make imgpipe` | both stock configurations of the full-size block, from committed files (about 75 minutes each on six cores) |
| `make imgpipe2` | both stock configurations of the pipeline's second drop, from committed files (about 160 minutes each on five cores) |
| `make entcoder` | both stock configurations of the entropy coder, from committed files (about 35 minutes each on seven cores) |
| `make full` | the full-size block's stock RVT flow, then one pass on it with the empty change list's route beside it; it exits non-zero when the pass misses a bar |
| `make reduced-pass` | one pass on the routed reduced block, with the gate, equiv and frozen |
| `make reduced-correlation` | the engine's slack against OpenSTA's on the routed reduced block, a check off by more than 1 ps listed as a miss |
| `make imgpipe-reduced` | the reduced block's stock flow only, up to its final report (`tools/flow.py --target gds` adds the GDS) |
| `make faults` | plants and checks the fault table |
| `make review-cases` | the forced back-out, closure and unclosable-path passes on the reduced block, with the first two delivered lists replayed and matched, outside CI (about 80 minutes on three cores) |
| `make full-gds DESIGN=BLOCK` | streams a full-size pass's delivered DEF (in `build/pwrec/BLOCK`, or `PASS=FOLDER`) to GDS for signoff's drc and lvs |

Each target that reads a routed block runs that block's stock flow first
(`unit`, `reduced-pass`, `reduced-correlation`, `faults` and `review-cases`
the reduced block's, `full` the full-size block's RVT configuration), so
that none needs a database left by another target. `tools/flow.py` skips
a flow whose inputs (the RTL, constraints and flow settings that it reads,
the Vt order and the period) are those of its last finished run, and
redoes it whole when any of them changed.

| folder | content |
|---|---|
| pwrec/ | the tool: engine, Tcl layer, replay, judgement, comparison |
| blocks/imgpipe/ | RTL, constraints, flow settings, model, testbench and pwrec configurations of the image pipeline |
| blocks/imgpipe2/ | the second drop's changed modules, flow settings, vectors and pwrec configuration; it reads drop 1's other modules and constraints |
| blocks/entcoder/ | RTL, constraints, flow settings, model, vectors and testbench of the entropy coder |
| designs/, signoff/ | each block's description and sign-off configuration |
| tests/ | unit tests written from the specification, their cases, and the planted faults |
| tools/ | the stock flow runner and its summary, the bound on the leakage cut, the placement picture, the pass summary, the merged-net measurement, the comparison of two databases' masters, the relaxation on a saved export and the leakage that a change list saves |
| runs/ | run records, report excerpts, placement pictures, and `signoff.csv`, the figures that signoff's record check compares, written by `signoff run ... --record` |

The project needs OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts with the
asap7 platform, signoff, tclsh and python3 3.11 or later with numpy and
pytest, which `.ci/run` installs.

## Status

The bars are judged on the full-size image pipeline (imgpipe, 49,077 cells
and twelve SRAMs) against its frozen RVT baseline, by signoff 1.6d in fresh
processes on each delivered database and its GDS. Pass 7
(`runs/imgpipe_pass7.md`) is one `make full` in a clean clone of commit
`295bf58`, whose pwrec code is the head's, with an empty build folder: the
stock flow rebuilt the baseline byte for byte in 46.4 minutes, and the
pass took 79.9. It delivered 5,990 Vt changes, 148 downsizings and 1,162
buffer removals, 1,071 of them among the baseline's 1,616 hold buffers,
after two routes and an in-place closure of 2 Vt changes. Pass 6
(`runs/imgpipe_pass6.md`, the code of commit `5ec7aea` with two relaxation
iterations), pass 5 (`runs/imgpipe_pass5.md`, commit `b147f16`) and the
release run (`runs/imgpipe_release.md`, pwrec 1.0, commit `0430687`, which
delivered the Vt-only list) stand as records.

| bar | pass 7 (head code, `make full`) | pass 6 (code of `5ec7aea`, two relaxation iterations) |
|---|---|---|
| TT standard-cell leakage at least 15% below the baseline, SRAMs excluded | met: signoff CORE class 64.24 to 13.70 uW (-78.7%); pass's own 78.53 to 15.27 uW (-80.6%) | met: signoff 19.95 uW (-68.9%); pass's own 22.73 uW (-71.1%) |
| setup WNS and TNS no worse, no passing endpoint newly failing | met: slack 36 of 36, worst setup +1.34 ps at SS (baseline +3.44) | met: worst setup +0.69 ps |
| zero hold violations in every mode and corner | met: worst hold +5.29 ps at FF (baseline +13.85) | met: +5.35 ps |
| slew, capacitance and fanout no more than the baseline's | met: 127 / 0 / 20 slew pins at SS / TT / FF against 153 / 71 / 32, none that the baseline does not list | met: 129 / 45 / 0 |
| routing violations within a rerun with no edits | met: 0 router violations, reference 0; signoff routing passes | met |
| standard-cell area no larger | met: 6,365.4 um2 against 6,457.8 | met: 6,364.6 um2 |
| legal placement, logic equal, frozen ports and outline | met: placement, equiv, frozen and parasitics pass | met |
| no new DRC marker | met as signoff judges it: drc passes (52 of 256 windows); the unjudged markers in 12 rules that stock blocks break rose from 15,012 to 15,183 (known issue 9) | met: 15,017 unjudged markers |
| dont-touch objects unchanged | met: 26 cells, none changed | met |
| grid, LVS and IR drop | fail as on the baseline: the same 151 VSS pins cut off at the right core edge (known issue 8) | fail as on the baseline |
| OpenSTA check reverts under 5% of the engine's edits | met: 183 of 7,550 (2.4%) | met: 172 of 6,992 (2.5%) |
| under one hour per pass at 48,000 cells | missed: 79.9 minutes, two routes | missed: 154.4 minutes, two routes, slower machine |
| entropy coder and the second netlist drop of the pipeline | open: both baselines frozen; drop 2's first pass meets every bar, the entropy coder has no pass result (section Second release) | |

Pass 4 (`runs/imgpipe_pass4.md`, code of `fcaedd0`, before the merged-net
timing of release 1.0) cut 71.4% in signoff with 1,064 removals, and stays
as a record.

The reduced block in CI (2,629 cells at 500 ps) meets every bar with one
route, with a leakage cut of 42.6% (5.583 to 3.203 uW, the pass's own
judgement), and its OpenSTA check reverts 21 of 436 edits (4.8%), in CI
run 11 of commit `b7d611c`, which took 16.4 minutes
(`runs/imgpipe_reduced.md`). CI runs 13 and 14 (commits `deccf3a` and
`75de4b4`) gave the same figures in 27.5 and 31.0 minutes on a slower
machine (known issue 12). Since the relaxation settles (commit `08a920c`),
the reduced pass cuts 69.19% (5.583 to 1.720 uW) in one route, in a CI
rehearsal of that commit.

## Release 1.0

Release 1.0 recovers leakage on a routed ASAP7 block by Vt swaps,
downsizing and the removal of buffers and hold buffers, checks every list
in OpenSTA on the start parasitics, replays it on a fresh copy of the
start database with an ECO route of the touched nets, judges the result on
fresh extraction in both modes and all three corners, backs out or closes
in place what fails, and delivers the result with the lowest leakage of
those that hold every safety bar. `pwrec --version` prints it, and
`pass.json` records it.

On imgpipe, the release run from a clean checkout rebuilt the baseline
byte for byte and delivered a result that meets every bar that the
baseline meets, with a leakage cut of 69.0% in signoff (70.9% by the
pass's own judgement). That result is the Vt-only list. The removals and
downsizings of release 1.0 failed after the route on nets that removals
had merged. The code after the release gives a merged net an allowance
for the router's rebuilt net and closes in place without hurting other
endpoints, and passes 5 and 6 delivered their removals under every bar. Open: the
hour per pass (known issue 1) and the second release.

## Second release

The second release is to meet every bar on two blocks that pwrec has not
been tuned on. Both are written, pass their benches in signoff and have
frozen baselines. The first pass on drop 2, from commit `29dd12b` with the
block's own configuration and the release defaults of that commit, meets
every bar in signoff: CORE leakage 55.90 to 21.19 uW (-62.1%), setup
-5.02 to -4.18 ps at SS with no new failing endpoint, hold +16.87 ps, the
baseline's slew pins and no more (`runs/imgpipe2_pass1.md`). It delivered
Vt changes only, and it ran before the relaxation that settles. The
entropy coder's baseline was rebuilt after a fix to its table builder, and
no pass on it has a result yet, so its bars are open. `pwrec --version`
still gives 1.0.

| block | drop 2 of imgpipe (`runs/imgpipe2_baseline.md`) |
|---|---|
| design | three filter stages of 5x5, 5x5 and 6x5 taps, 13 SRAM line buffers |
| bench | signoff design 14 of 14 and bench 12 of 12 (drop 1 unchanged) |
| baseline | RVT of two configurations, 54,176 cells, 60.9% of the core, 1000 ps, frozen at commit `f7c6f0e` |
| setup and hold | -5.02 ps at SS on a bus read path (known issue 19); hold +16.87 ps at FF |
| CORE leakage at TT | 55.90 uW (SRAMs 1,675.7 uW) |
| grid, lvs, ir | pass |
| other checks | placement, routing, parasitics, power, equiv, size and drc pass; electrical 260 / 53 / 54 slew pins; crossings and structure fail (known issue 20) |
| flow time | 156.6 minutes on five cores, beside other runs |
| second build | same `6_final.odb` sha256 from a second clean clone |
| bound on the gain | one Vt step saves at most 77.6% of pwrec's 69.76 uW |
| first pass | every bar met in signoff; CORE leakage -62.1%, setup -4.18 ps, hold +16.87 ps, 4,923 Vt changes on the start layout, 345 minutes on a loaded machine (`runs/imgpipe2_pass1.md`) |

| block | entcoder (`runs/entcoder_baseline.md`) |
|---|---|
| design | canonical Huffman coder of 256 symbols, codes up to 12 bits, 32-bit packer, table of flip-flops, no SRAM |
| bench | signoff design 14 of 14, bench 13 of 13, coverage, mutants and gatesim at 690 ps; the reduced block's smoke run in `make unit` |
| baseline | RVT of two configurations, 33,979 cells, 63.1% of the core, 690 ps, built from commit `f3e5033` and frozen at commit `213d820` |
| setup and hold | +4.02 ps at SS on the lookup, below the aim of +5% (known issue 23); hold +14.25 ps at FF |
| CORE leakage at TT | 50.86 uW (LVT 77.56) |
| grid, lvs, ir | pass |
| other checks | placement, routing, parasitics, power, equiv, structure, size, rtl and drc pass; electrical 66 / 2 / 3 slew pins; crossings fails on the FIFO path behind the clock mux's select, as on drop 2 (known issue 20) |
| flow time | 34.1 minutes on seven cores, beside the LVT flow |
| second build | same `6_final.odb` sha256 from a second clean clone |
| bound on the gain | one Vt step saves at most 78.6% of pwrec's 54.90 uW |
| routing reference | the empty change list's full reroute gave 0 router violations (9.0 minutes) |
| passes | none on this baseline; a first pass on the baseline before the builder's fix was stopped in its relaxation to free memory and gave no result |

## Known issues

Each item is a missed target, a failing or missing test, a part not yet
built, or a weakness found on the way, with its reason.

1. **The pass misses the one-hour aim.** Three attempts have not reached
   it. Pass 2 took 83.4 minutes with two routed rounds. Speeding up the
   engine's table lookups and cell loop, with its decisions unchanged bit
   for bit, took the engine from 46 to 44.5 minutes on imgpipe, because
   each re-timed cell still costs about 350 us of Python over four
   scenarios and the sweep re-times 12,500 moves. Closing a shallow miss in
   place saved pass 4 its second route, and it still took 110.5 minutes on
   a loaded machine (48.5 in the engine, 38.2 in one route). The release
   run took 131.4 minutes with two routes, 44.5 of them in the engine
   (`runs/imgpipe_release.md`), and pass 5 99.0 minutes with two routes,
   41.9 of them in the engine (`runs/imgpipe_pass5.md`). Pass 6, on a
   slower machine and otherwise idle, took 154.4 minutes with two routes:
   51.0 in the engine and 31.2 and 30.7 in the routes
   (`runs/imgpipe_pass6.md`). Pass 7, the head code on the current machine
   (15 cores, AMD EPYC) with only its own empty-list route beside it, took
   79.9 minutes with two routes: 32.4 in the engine, 13.2 and 14.3 in the
   routes and 7.8 in the back-out (`runs/imgpipe_pass7.md`); its other
   steps add up to about 57 minutes. Meeting the hour needs a compiled or
   vectorized timer core and a single route.
2. **The rebuilt merged net is an allowance, not a model.** A removal
   merges two nets, and the router lays the merged net out afresh. Late
   timing now scales the joined start networks' resistance by 2 and early
   timing by 0.5, near the 95th and 5th percentiles of the routed-to-joined
   Elmore ratio in the release run's first route (`runs/rebuilt_nets.md`).
   At those factors 3.9% of the measured sinks still lie above the late
   one and 6.2% below the early one, and the ratio is one of Elmore
   delays, from one route of one block. In pass 5 the first route still
   missed by 5 endpoints (10.4 ps at most) and in pass 6 by 8 (11.5 ps),
   against 71 (51.3 ps) in the release run, and a back-out and a second
   route followed each time. The second route is no safer than the first:
   in pass 6 `u_cfg.bus_rdata[0]` went from -11.5 to -45.0 ps after the
   back-out had reverted four edits on its path, and the in-place closure
   had to recover it. In pass 7 the first route missed by 18 endpoints in
   func mode and 21 in test mode (4.80 ps at most), and the second route
   left `u_cfg.bus_rdata[0]` at -3.58 ps, which the closure recovered with
   2 Vt changes. The OpenSTA
   checks before the route read the late factor in the slow-corner timers
   and the early one in the fast-corner timers, so slow-corner hold and
   fast-corner setup on merged nets are timed there with the wrong factor.
   The engine applies each factor to its own check at both corners.
3. **The OpenSTA check meets its share on the reduced block by a thin
   margin.** The target is under 5% on both blocks. On the reduced block
   the check now reverts 21 of 436 edits (4.8%), against 28 of 435 (6.4%)
   before the engine took OpenSTA's timing again after its timing recovery.
   On imgpipe, pass 6's check, with that change, reverted 172 of 6,992
   edits (2.5%), and pass 5's, without it, 161 of 6,994 (2.3%), so the
   change did not lower the share at full size. The engine moves each pin's slack by its worst path only, so it misses a
   change of startpoint that carries a different clock reconvergence
   credit. That is what the reduced block's remaining misses show (eight
   endpoints in each mode, five of them `wr_addr` registers of the line
   store, `runs/imgpipe_correlation.md`). The relaxation swung between two
   states from its third iteration, so imgpipe's configuration kept two
   iterations. Since commit `160de48` it prices the cells with the mean of
   its flows so far and gives launching registers their share, and it
   settles (`runs/relax_convergence.md`). Its `pwrec optimize` checks
   reverted 3 of 522 edits (0.6%) on the reduced block and 183 of 7,550
   (2.4%) on imgpipe, where 24 iterations, now the default, left a change
   list 31% below that of the two iterations before by the engine's
   Liberty sum (10.47 against 15.11 uW). A `pwrec run` of it on the reduced block met every
   bar with one route and cut 69.2%, against CI run 15's 42.6%. Pass 7
   ran that code on imgpipe: its check reverted the same 183 of 7,550
   edits, and its delivered result cut 78.7% in signoff against pass 6's
   68.9%.
   About 250 cells still move in every late iteration on imgpipe, and the
   engine's worst slack swings between -33 and +0.5 ps, which the recovery
   closes.
4. **Thin margins on the delivered results.** Pass 7's closed result has
   +1.34 ps of setup slack at SS (baseline +3.44) and +5.29 ps of hold
   slack at FF (baseline +13.85), pass 6's +0.69 and +5.35 ps, pass 5's
   +0.35 and +5.06 ps, and pass 4's +0.45 and +4.0 ps. Both bars
   are met. The closure stops at zero slack and may spend hold slack at FF
   on a setup fix, as long as no endpoint goes below zero: in the replay
   on the release run's second round it took FF hold from +2.86 to
   +1.03 ps (`runs/imgpipe_closure_replay.md`).
5. **The optimizer does not use the measured guard band.** Each routed
   round measures the spread on untouched endpoints (5.2 to 5.4 ps slow,
   2.4 to 2.7 ps fast in pass 2) and the back-out uses it, but the engine
   and the OpenSTA checks read the configured 7 ps. Only 67 endpoints per
   mode lay outside the edits' cones, a small sample.
6. **Removals are not undone in the timers after a replay.** The replayed
   database no longer holds a removed buffer, so the back-out reverts
   removals next to a failing path or on a net with a new electrical
   violator for the next round without timing them. A closed result's
   in-place Vt changes are made in the timers on the round's database, so
   every pass now composes them onto the delivered round's edits into one
   list from the start, `delivered_changes.txt`, and checks it against the
   delivered masters and removals before delivering. In `make review-cases`
   at commit `52e6dcd`, the lists of the forced back-out case and of a case
   closed in place were replayed on a fresh copy of the start. Each gave the
   delivered masters and removed instances (`tools/compare_masters.py`),
   every net as delivered and every bar met on the new judgement
   (`runs/review_cases.md`). The closed result keeps the fill placed for
   the old Vt of the cells that the closure changed, so its rebuild differs
   in the flavor of three fill cells. Pass 7 wrote the full-size list and
   matched it against the delivered masters of 54,195 instances, but no
   full-size list has been replayed, and CI's reduced pass writes it but
   does not replay it.
7. **The first full-size delivery was broken.** The Vt-only replay ran an
   incremental global route and left 12,919 nets unrouted; the pass's own
   judgement read the same incomplete parasitics and passed it. signoff's
   parasitics check found it. Fixed in commit `8e1a773`, and the
   judgement now holds the drivers without parasitics to the baseline's
   count.
8. **The baseline has flaws of its own.** It leaves 153 slew violations at
   SS, 71 at TT and 32 at FF, and 151 end-cap and fill VSS pins in the 2 um
   row segments between the right SRAM column and the core edge are cut
   off from the grid (PSM-0069 in the flow). signoff's grid, lvs and ir
   checks fail on it and on the result alike. The cause is the floorplan:
   those segments' M2 rails start 36 nm inside the core grid's nearest VSS
   strap on M5, too little for a via, and the strap inside the segment runs
   only beside the SRAMs (`runs/imgpipe2_baseline.md`, section Power grid).
   The new blocks remove every row segment under two strap pitches, and
   grid, lvs and ir pass on them. Drop 1 stays frozen with the flaw. Its
   cells and SRAMs fill 45.7% of the core, not the 64% that its record first
   gave, so it lies below the requirements' 65%.
9. **signoff checks not run:** coverage, mutants and gatesim on the block's
   bench. The DRC deck ran on 52 of the die's 256 windows only. In those
   windows pass 7's result has 15,183 markers in the 12 rules that signoff
   does not judge, 171 more than the baseline's 15,012: by rule and
   position, 435 are new and 264 of the baseline's are gone, most of the
   rise in V4.M5.AUX.2 (+70), V2.M3.AUX.2 (+35) and LIG.S.4-5 (+31)
   (`runs/imgpipe_pass7.md`). They were not traced to the edits or to the
   rebuilt nets, so the bar of no new DRC marker is met only as signoff
   judges it. Pass 6's result had five more than the baseline. The
   flow's `make lvs` fails as installed; signoff's lvs traces metal only,
   since asap7 has no LVS deck.
10. **The stock flow needed two workarounds.** Its power recovery called
   `report_power` without a scene and stopped with STA-0103 under CORNERS
   (a global-route hook names the first scene), and dont-touch on the
   synchronizers stopped the tree builder (ODB-0370) and hold repair
   (RSZ-3009), so the owner's dont-touch set binds sign-off and pwrec only.
11. **Block figures.** The reduced block has 2,629 standard cells with
   2-bit pixels, but fills only about a quarter of its core outside the
   SRAMs, below the plan's 65%, because the 42 um SRAMs set its die. A
   commit taken just before a pixel reset is lost;
   the block's specification tells software to commit again after a pixel
   reset rather than the RTL holding the request.
12. **CI time.** On the current machine (15 cores, AMD EPYC), a
   rehearsal of commit `4e5f343` from a clean clone with an empty HOME
   passed in 11.6 minutes beside both stock flows of the entropy coder,
   and one of commit `9db668a` with nothing else running in 9.5 minutes
   (runs 16 and 17 of `runs/imgpipe_reduced.md`), under the aim of twenty
   minutes. Run 18, of commit `2c47260`, passed in 11.7 minutes beside the
   full-size stock flow.
   Run 11, from a clean clone of commit `b7d611c` on an earlier machine,
   took 16.4 minutes. On the Xeon machine between the two, CI missed the
   aim: runs 12 to 15 took 27.5 to 43.2 minutes, run 14
   with nothing else running 31.0 (`runs/imgpipe_reduced.md`, section CI
   time). CI of commit `4b860c1` (the code of `3e8ba31`), run on the Xeon
   machine from a clean checkout once nothing else was running, passed in
   1,307 s (21.8 minutes). Timed job by job at commit `29dd12b` on four CPUs beside other
   runs, CI's critical path is the stock flow (1,092 s, 2,209 CPU seconds)
   followed by the pass with its gate and sign-off rows (1,128 s), and every
   other job waits beside one of them. The flow's steps shape the start
   database and stay as they are. The pass now judges the start beside its
   optimization and the Vt-only list beside its route
   (`overlap_judgements`, on for the reduced block only), and reads the
   Liberty files in Python once. CI runs the four routed test files side
   by side and the faults that need no layout beside the flow. On the same
   four CPUs the pass with its gate and sign-off rows then took 842 s, 286 s
   less, with the same change lists and bars, and the routed tests 403 s
   against 598. Two rehearsals from clean clones with an empty HOME ran
   beside full-size passes, stock routes and sign-off runs at load averages
   up to 63 and 45. The first, of commit `4e412d1`, ran the side jobs at a
   lower priority, and two change-list checks passed their 300 s time-out,
   so it failed after 31.0 minutes. The second, of commit `73f6a4c` at
   normal priority, passed in 31.8 minutes: 15.4 in the flow and 16.4 in
   the pass with its gate, with the reduced cut at 42.63%, 358 early tests,
   13 routed tests and 22 fault rows caught (`runs/imgpipe_reduced.md`,
   section Critical path). A rehearsal of commit `7c295cc`, with the
   delivered-list tests added, passed in 39.3 minutes beside a full-size
   pass's route, a stock-flow route and a full-size optimization: 16.9 in
   the flow and 20.5 in the pass, with the reduced cut at 42.63%, 358 early
   tests, 13 routed tests and 22 fault rows caught. A rehearsal of commit
   `08a920c`, with the relaxation that settles, passed in 26.0 minutes as
   the machine emptied: 12.9 in the flow and 12.1 in the pass, which cut
   69.19% in one route, with 365 early tests, 13 routed tests and 22 fault
   rows caught. A rehearsal of commit `1f61e5b` with nothing else
   running passed in 1,269 s (21.1 minutes), and CI of commit `25894f7`,
   which adds records only, in 1,338 s (22.3 minutes). No run came under
   twenty minutes on that machine.
13. **Planted faults.** The fault table holds 25 rows, and `make faults
   FAULT_JOBS=2` on commit `acb0f3b` caught 22 of them in 3.4 minutes.
   F01, F11 and F15 stand as equivalent, so no row is a listed miss.
   F10, F11, F14, F16, F18 and F21 had passed every check, and unit cases
   written from the specification now catch five of them. F11 only
   changes the timing-or-guard kind of a recovery's refusal, which the
   reason record replaces with `reverted`, so F25 was drawn in its place.
   The first run of F22 to F25, drawn in the graph, the relaxation, the
   timers and the recovery, missed F22, F23 and F25, and each then got a
   case of its own. `make unit-early` passed on the same commit, and
   `.ci/run` was not run.
14. **The second release is not built.** The pipeline's second drop and
   the entropy coder are written, pass their benches and have frozen
   baselines. A first pass on drop 2 meets every bar in signoff with Vt
   changes only, before the relaxation that settles was merged; no pass on
   the entropy coder has a result, and the release run on both blocks with
   the final code is not made. Of the release's findings, CI under twenty
   minutes is open (known issue 12), and the relaxation that now settles
   has not been routed at full size (known issue 3). Every pass now writes
   one delivered list from the start, which has been replayed on the
   reduced block's review cases but not at full size (known issue 6).
15. **A full-size pass needs about 25 GB.** The engine's process keeps
   about 9 GB through the routes, the five timers take about 7.5 GB while
   they run, and the ECO route of imgpipe peaked at 14 to 16 GB. Beside the
   stock flow's detailed route (11 to 15 GB) on the 47 GB machine, the
   kernel's out-of-memory killer stopped the flow during the release run
   (`runs/imgpipe_release.md`).
16. **A forced edit on a missing instance is found late.** The test aid
   `optimize.forced_edits` is checked against the database only at replay,
   after the engine and the OpenSTA checks, and the pass then stops with
   exit code 3 instead of refusing the configuration. The review cases met
   this when the reduced block was rebuilt, until their forced edits were
   retargeted.
17. **Timer replies were cut short.** OpenROAD's standard output dropped
   part of a 17 kB reply line at about 12 kB, with no error. A reply over
   8 kB now goes through a file (commit `b147f16`). Passes before that
   commit could have read a wrong cell list for a long path with many side
   loads. None is known to have done so, and none was rerun to find out.
18. **The hold buffers kept.** Pass 7 removes 1,071 of the baseline's 1,616
   hold buffers; of the 545 it keeps, 397 sit on nets of SRAM pins, 16 on
   port nets, 119 were refused within the guard band, 2 for hold timing,
   and the back-out reverted 11. Pass 6 removed 1,073 of the baseline's 1,616
   hold buffers, and pass 5 removed 1,080. Of the 543 that pass 6 keeps,
   397 sit on nets of SRAM pins, which the edit policy leaves alone, 16 on
   port nets, 122 were refused for hold or setup within the guard band, and
   8 were reverted by the back-out.

19. **Drop 2's baseline misses setup.** The stock flow left
   `bus_addr[5]` to `u_cfg.bus_rdata[1]`, a register-bus read through the
   grown coefficient mux, at -5.02 ps at SS (4 endpoints in func mode, 7 in
   test), so signoff's slack check fails on the baseline. It lies inside
   the 10% band and no closure beyond the stock flow's is made; a pass is
   held to no worse WNS and TNS and no newly failing endpoint. The LVT
   configuration met setup (+6.61 ps) but leaks 31% more.
20. **The shared modules fail signoff's crossings and structure checks.**
   On drop 2, synthesis merged the FIFO's top write-pointer bit with its
   Gray copy, so the synchronizer samples `u_fifo.wr_bin[3]`, which no
   crossing entry names, and the check takes the path from the FIFO's words
   to the output slice, behind the clock mux's select, as one that can
   glitch. `bus_wdata[10]` to `[15]` are never read. Drop 1 reads the same
   modules and was never put through these checks. Neither was mended,
   since both drops are frozen.
21. **A pixel reset moves the FIFO's write pointer by several bits at
   once.** In imgpipe a pixel reset clears the write side at once, while
   the memory side reads on for the two or three cycles that its reset
   synchronizer takes, so it can sample a torn Gray pointer and read a
   stale word. The review of the entropy coder's plan found this case
   there, where it is mended; on drop 1 and drop 2 it was found by
   reasoning only, and their benches, in which the synchronizers sample
   clean values, do not show it.
22. **Drop 1's bench does not catch a misplaced identity tap.** With the
   reset kernel's centre moved one row in a copy, all six runs pass,
   because no run sends enough lines under the reset kernel. Drop 2's
   bench sends ten lines in its pixel-reset run and catches it. Drop 1's
   vectors stay frozen.
23. **The entropy coder's baseline has less setup slack than the aim.** At
   the first period of 600 ps the routed RVT result missed by 38.99 ps. At
   690 ps it meets setup with +4.02 ps at SS on the lookup, +0.6% of the
   period (LVT +2.78 ps, leaking 52% more). The stock power recovery at
   global route spends the slack that a longer period gives, down to about
   +0.1 ps on its estimates, so no period brings the routed slack to the
   aim of +5% with RECOVER_POWER on (`runs/entcoder_baseline.md`). A pass
   is held to no worse WNS and TNS and no newly failing endpoint.
24. **The entropy coder is larger than the requirements' 25,000 cells.**
   Synthesis gives 35,514 cells and the routed block 33,979, against the
   plan's estimate of 23,600, because the kit has no mux cell and no
   flip-flop with an enable, so each enable costs three cells and each mux
   bit about two. Nothing was cut to reach the figure. An alphabet of 128
   symbols would give about 20,000 cells; it was not chosen, since it
   changes the design to fit a count. The bench leaves two hand-made faults
   uncaught, checks the table of the first frame after a core reset only
   when the commit was written while the reset was held, not when the
   reset cut a commit's build, and the plan's FIFO rate formula overstates the reduced block's
   margin, which is about 6% at 330 ps (the entropy coder specification,
   section Verification).
25. **The relaxation's local cost has gaps.** Its slew term looks up
   sensitivities on output pins, where they are stored on input pins, so
   it never applies. Taking them from the output net's sinks made the
   reduced result slightly worse (1.215 against 1.198 uW), so it was left.
   The capture register's setup time is not priced, and
   `tests/test_hold_multiplier.py` sets `config.optimize.max_iterations`,
   which the relaxation does not read. On imgpipe about 250 of 48,373
   cells still move in each late iteration, and the recovery closes what
   they leave (`runs/relax_convergence.md`).
26. **Signoff's record check has a row for the entropy coder only.**
   `runs/signoff.csv` holds the figures of the entropy coder's RVT
   baseline. A whole sign-off run of any other configuration ends with
   record in error, since it has no row to compare; the layouts of the
   pipeline's drops were not rebuilt on the current machine to record
   them. CI runs chosen checks only, and record is not among them.
