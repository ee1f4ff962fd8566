# pwrec

pwrec recovers standard-cell leakage on routed ASAP7 blocks. It reads the routed
database, the constraints of both modes, the Liberty files of the three Vt
flavors and the extracted parasitics. It chooses a Vt and a size for every cell
together, removes buffers and hold cells whose margin routing has made needless,
and writes each edit to a change list. The change list replays on a fresh copy
of the start database, the router finishes the touched nets, and the result is
judged on fresh extraction. The engine is Python. A Tcl layer inside OpenROAD
exports the design and applies the edits.

The tool is specified in [doc/spec.rst](doc/spec.rst). The test block is
specified in [doc/imgpipe.rst](doc/imgpipe.rst), and the review of the plan is
kept in [doc/design_review.rst](doc/design_review.rst).

A block owner's guide to running a pass and judging its result is [doc/user_guide.rst](doc/user_guide.rst).

## Running it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the unit and model tests that need no layout beside the reduced
image pipeline's stock ORFS flow, then the tests that judge or replay the
routed block, then the timer correlation on it and one whole `pwrec run`
pass, printing its bar table, with the faults listed in
`tests/faults/table.tsv` planted beside them. The correlation runs before
the pass, not beside it, because both use the block's work folder.
`.ci/run` installs numpy and pytest first and runs it on six cores. CI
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
| `make unit` | unit and model tests only |
| `make imgpipe` | both stock configurations of the full-size block, from committed files (about 75 minutes each on six cores) |
| `make full` | one pass on the frozen full-size baseline |
| `make reduced-pass` | one pass on the routed reduced block, with the gate, equiv and frozen |
| `make reduced-correlation` | the engine's slack against OpenSTA's on the routed reduced block, a check off by more than 1 ps listed as a miss |
| `make imgpipe-reduced` | the reduced block's stock flow only |
| `make faults` | plants and checks the fault table |

| folder | content |
|---|---|
| pwrec/ | the tool: engine, Tcl layer, replay, judgement, comparison |
| blocks/imgpipe/ | RTL, constraints, flow settings, model, testbench and pwrec configurations of the test block |
| designs/, signoff/ | the block's description and sign-off configuration |
| tests/ | unit tests written from the specification, their cases, and the planted faults |
| tools/ | the stock flow runner, the bound on the leakage cut, the placement picture and the pass summary |
| runs/ | run records, report excerpts and placement pictures |

The project needs OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts with the
asap7 platform, signoff, tclsh and python3 3.11 or later with numpy and
pytest, which `.ci/run` installs.

## Status

The first release's bars are judged on the full-size image pipeline
(imgpipe, 49,077 cells and twelve SRAMs) against its frozen RVT baseline.
The figures come from the pass of `runs/imgpipe_pass1.md`, run with commit
`c5a67e0` and redelivered with commit `8e1a773`, and from signoff in a fresh
process on the delivered database (`signoff/imgpipe_pwrec.toml`).

| bar | status | figure |
|---|---|---|
| TT standard-cell leakage at least 15% below the baseline, SRAMs excluded | met | signoff, CORE class in `power/instances.tsv`: 64.24 to 19.95 uW, -68.9%; the pass's own judgement at default activity: 78.53 to 23.07 uW, -70.6%; SRAMs 1,546.8 uW, unchanged |
| setup WNS and TNS no worse in any mode and corner | met | no negative slack before or after in signoff or the pass's judgement; worst setup slack +3.4 to +24.5 ps (pass judgement) |
| no endpoint that passed setup fails | met | 0 of 5,540 per scenario |
| zero hold violations in every mode and corner | met | signoff's slack check passes 36 of 36 items; the pass's own judgement puts the worst hold slack at +1.5 ps at FF (was +13.8), a thin margin |
| slew, capacitance and fanout violations no more than the baseline's | met | signoff: 153, 71 and 32 slew violations at SS, TT and FF, as in the baseline; no cap or fanout violation |
| routing violations within a rerun with no edits | met | no wire changed; the rerun itself had 0 |
| standard-cell area no larger | met | 6,457.8 um2, unchanged |
| legal placement, logic equal, frozen ports and outline | met | signoff placement, equiv, frozen and parasitics pass |
| no new DRC marker | met | signoff drc passes on both GDS (52 of 256 windows, seeded alike), with the same 15,012 unjudged markers in 12 rules that stock blocks break; `make full-gds` streams the result |
| under one hour per pass at 48,000 cells | met | 52.1 minutes, plus 2 for the redelivery |
| entropy coder and the second netlist drop of the pipeline | open | second release, not built |

The reduced block in CI (2,629 cells at 500 ps) meets every bar but the
leakage cut, which is 14.7% with the current code and was 16.9% with the
code of commit `3ea7f1a` (see `runs/imgpipe_reduced.md`). Two timed CI
runs of commit `28cae5c` from a clean clone took 19.7 and 18.6 minutes on
this machine, against an aim of twenty. With the tests on the routed
reduced block added since, a run of commit `3c69076` took 22.8 minutes.

## Known issues

Each item is a missed target, a failing or missing test, a part not yet
built, or a weakness found on the way, with its reason.

1. **Pass 1 delivered a Vt-only list.** On imgpipe the list with 61
   downsizings and 772 buffer removals met every bar after its route except
   slew (306 violators at SS against 153), because the engine held merged
   nets to their full slew limit and the back-out took only edits on failing
   timing paths. The back-out now also reverts the edits on every net with a
   new electrical violator. Applied to that routed round, it reverted 19
   edits, and the second route met every bar with 148 slew violators and
   762 removals kept, at -71.6% leakage against the Vt-only list's -70.6%.
   A whole pass with the new engine margin and OpenSTA electrical check has
   not been run, and 21 of the 148 violators are new pins moved by the
   second route.
2. **The first full-size delivery was broken.** The Vt-only replay ran an
   incremental global route and left 12,919 nets unrouted; the pass's own
   judgement read the same incomplete parasitics and passed it. signoff's
   parasitics check found it. Fixed in commit `8e1a773`, and the
   judgement now holds the drivers without parasitics to the baseline's
   count.
3. **The engine's delta timer is inaccurate.** OpenSTA, on the same start
   parasitics, reverted 1,515 of the engine's 6,636 edits on imgpipe and 229
   of 408 on the reduced block. One cause was shown (a downsized reset
   buffer that the ledger let through after the relaxation); the others
   were not found. Every list is now checked in OpenSTA before routing, so
   the inaccuracy costs leakage, not correctness.
4. **Partial repairs of a sweep batch fail on the reduced block.** Four
   endpoints stayed below their floor after every repair of a batch and
   recovered only when the whole batch was dropped, so the reduced block
   keeps none of its sweep steps. Its cut of 14.7% (16.9% with the code of
   commit `3ea7f1a`) comes from the engine's list alone, and the earlier
   3,742-cell block cut only 8.5% the same way. The cause was not found.
5. **The guard band is not re-measured.** Every pass used the starting
   7 ps; the replacement from the spread on unedited endpoints is not built.
6. **Removals are not undone in the timers after a replay.** The replayed
   database no longer holds a removed buffer, so the back-out reverts
   removals next to a failing path or on a net with a new electrical
   violator for the next round without timing them.
7. **Dont-touch nets are half covered.** Cells on a dont-touch net are
   never edited, but the net's wires are not held out of the ECO route and
   `compare` does not check them against the start. CI's gate holds the
   owner's dont-touch cells to their start master and place, not their
   wires.
8. **Tests not yet written:** a reduced-block test with a forced failing
   endpoint (review finding 3) and one with a path that cannot be closed
   (finding 11). The full-size step times stand in for finding 6.
9. **The baseline has flaws of its own.** It leaves 153 slew violations at
   SS, 71 at TT and 32 at FF (signoff's electrical check fails on it), and
   a few end caps at the right die edge have VSS off the grid (PSM-0069),
   so the flow's IR-drop analysis is skipped in the final report.
10. **signoff checks not run:** lvs, grid, ir and antenna on the baseline
   and the result, and coverage, mutants and gatesim on the block's bench.
   The DRC deck ran on 52 of the die's 256 windows only. The flow's `make
   lvs` fails as installed.
11. **The stock flow needed two workarounds.** Its power recovery called
   `report_power` without a scene and stopped with STA-0103 under CORNERS
   (a global-route hook names the first scene), and dont-touch on the
   synchronizers stopped the tree builder (ODB-0370) and hold repair
   (RSZ-3009), so the owner's dont-touch set binds sign-off and pwrec only.
12. **Block figures.** The reduced block has 2,629 standard cells with
   2-bit pixels, but fills only about a quarter of its core outside the
   SRAMs, below the plan's 65%, because the 42 um SRAMs set its die. A
   commit taken just before a pixel reset is lost;
   the block's specification tells software to commit again after a pixel
   reset rather than the RTL holding the request.
13. **CI takes 22.8 minutes, over its aim of twenty.** The timed runs of
   commit `28cae5c` took 19.7 and 18.6 minutes (flow 12.1 and 10.3, pass
   6.9 and 7.6). The tests that judge and replay the routed reduced block
   (`test_judge_signoff.py`, `test_dont_touch_nets.py`) need the flow's
   result, and their 5.1 minutes after it brought the run of commit
   `3c69076` to 22.8. While the machine's load average stood near 30 a run
   took 23.3 minutes. The detailed routes of the flow, of the pass and of
   the dont-touch replay test are the largest steps.
14. **Six planted faults are listed misses.** F10, F11, F14, F16, F18 and
   F21 in `tests/faults/table.tsv` pass every check: the macro test of a
   pad or ring cell, a recovery's refusal kind, the predicted hold TNS, the
   relaxation's fan-in and back-propagation terms and the timers' apply in
   Tcl have no unit case, and a whole reduced pass for each fault would not
   fit in CI. Each row gives its reason.
15. **The second release is not built:** the entropy coder and the second
   netlist drop of the pipeline.
