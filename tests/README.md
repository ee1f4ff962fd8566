# pwrec unit tests

The tests are written from the pwrec specification and its design review,
and run with `make unit` (or `python3 -m pytest -q tests`). They need
python3 with numpy and pytest, OpenROAD on the PATH and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. A missing tool or kit file fails the
test that needs it, and nothing is skipped.

The engine tests load the INVBUF, SIMPLE and SEQ Liberty files of the
three flavors at the slow, typical and fast corners, with
fakeram7_256x32. Set `PWREC_TEST_CACHE` to a folder to keep the parsed
Liberty between runs. The whole suite takes well under two minutes on
one core, apart from `test_judge_signoff.py`, which runs OpenROAD and
signoff on four cores for about 80 s (`-m "not signoff"` leaves it out).

| File | Covers |
|---|---|
| `test_config.py` | A valid configuration loads, with the brace pattern of the specification's example. An unknown key, a missing or repeated corner role, a Liberty pattern that matches nothing and an unset variable each raise ConfigError naming the file, and nothing is written. `overlap_judgements` is off unless set, and takes only true or false. |
| `test_changes.py` | Round trip of a change list, header first with the start SHA-256, the empty list, and refusal with file and line of a bad header, a wrong SHA-256, three fields, an unknown kind, a repeated instance, a removal before a swap and an edit before the header. |
| `test_library.py` | Families of sizes and flavors of one function, candidates no wider than the start cell and never dont-use, equal width across flavors, leakage order SLVT over LVT over RVT, and fakeram7_256x32 as a macro of 128.9 uW that is never a candidate. |
| `test_leakage_bar.py` | Finding 1. Two tiny databases (three inverters, then the same with tie, tap, decap, filler and SRAM instances) are judged in OpenROAD. The standard-cell sum counts CORE instances only, the SRAM leakage is reported beside it, and `compare` judges the bar without the SRAM. |
| `test_removal_parasitics.py` | Finding 2. A NAND2x1 drives a buffer over 5 um and the buffer drives six flops over 150 um. The joined RC network keeps both wires, its Elmore delays match an independent tree walk, and the engine refuses the removal although the near wire alone would allow it. |
| `test_electrical.py` | A removal that would take a passing sink over its slew limit is refused. A pin on a merged net is held a quarter below its limit, under the tighter of its own net's limit and the merged net's, and a later Vt step on the merged net's driver keeps that margin. The back-out takes the edits on the driver and loads of a net with a new violator, removed buffers included, and walks back through a driver whose net has no edit. The violator table is read strictly. The routed result is delivered only if it meets every bar and leaks less than the Vt-only list. The cases are written by the test from the ASAP7 tables. |
| `test_hold_chain.py` | Three BUFx2 hold buffers in a row are removed in one pass, each timed on the network already joined across the buffers before it, and with less hold slack each buffer left names the hold check that kept it. The timers' joined SPEF keeps every wire of the chain in series, and the timers restore the middle buffer of a removed chain alone, in either removal order. |
| `test_side_load.py` | Finding 4. Downsizing X from NAND2x2_SL to NAND2x1_R speeds up its driver D at the fast corner, so flop F on D's other branch would fail hold. The move is refused with F named, and a forced move is reverted by recovery as a side load. |
| `test_port_buffer.py` | Finding 5 and case 13. A buffer on a port net is never a removal candidate, cells on a dont-touch net are never edited, the empty change list is valid, and replay removes buffers by instance only. |
| `test_ledger.py` | Finding 7. Path P at +6 ps through A and B, where each Vt step costs about 4 ps. Exactly one step is taken, and the refusal of the other names P, its mode, corner and slack. |
| `test_hold_multiplier.py` | Finding 8. A BUFx2_L that misses hold by 2 ps moves to a higher Vt under the relaxation, never to SLVT. |
| `test_reasons.py` | Every considered cell left unchanged has a reason row from the specification's list, with the policy reasons (dont_touch, clock, port, macro, fixed) on the matching cells and the refusing endpoint on a timing reason. |
| `test_macro_class.py` | A master is a macro by its LEF class or a memory group in Liberty, never by its name. Small databases linked from the case's own LEF export each master's class, site and height. A memory from another generator (class BLOCK, with a memory group), an analog block, a pad and a logic block ten rows high are macros, and a CORE buffer named `fakeram_buf_x4` is an ordinary cell with candidates. `pwrec check` exits with code 2, names the master and both statements and writes nothing for a memory group on a CORE master, for a BLOCK master on a row site or one row high that Liberty describes as a buffer, also when it has no instance, and for a BLOCK master with no Liberty cell. The input check hands its parsed library on unmarked, and marking the check's macros in it gives the engine the same candidates as a library loaded afresh. |
| `test_design.py` | The export folders load, and a `nets.tsv` without its `dont_touch` column is refused. |
| `test_routing_cost.py` | Review case 12. A downsizing that saves less than the price of the nets it touches is refused with the reason `price`, a Vt change pays nothing, and the cap on touched nets holds. |
| `test_correlation.py` | Timer correlation. A slower arc under another clock's worst arrival still reaches the endpoint's slack, an inverter's critical fall edge takes the fall delay change and its own setup time, a removed buffer's driver sees the joined net's effective capacitance, well below its total on a resistive wire, and a chain of three hold buffers removed in one trial gives the driver the same effective load and the far registers the same arrivals and slews as three removals committed one at a time. The driver waveform on a joined net's pi model reproduces OpenSTA's effective capacitance, driver slew, far-sink slew and wire delay as its report_dcalc gave them for a BUFx6f_L on imgpipe, and the far flops of the removal case take the joined waveform's slew, not the sum of the two nets' slew degradations. |
| `test_resync.py` | Timer update after the recovery. A gate's worst slack moves from one input's path to the other's, and the engine carries the gain to a second register that OpenSTA gives less. After `resync` on the re-export that a stand-in for the timers returns, the engine stands on OpenSTA's slack at both registers and the timers are back at the start. |
| `test_judge_signoff.py` | The SPEF that the timers and the judge read equals sign-off's at SS, TT and FF, apart from its date. The judge's slew, capacitance and fanout counts equal those of `signoff run signoff/imgpipe_reduced.toml --only electrical` on the reduced block's routed database, in both modes at SS, TT and FF, with the worst pin's value and limit within sign-off's four digits. `compare` has an electrical row for every mode and corner, and a base judged without the typical corner fails them. Marked `signoff`; it needs the reduced block's stock-flow result and takes about 80 s. |
| `test_shallow_closure.py` | In-place closure before the back-out. A routed round whose only misses are timing bars, with every failing endpoint within the round's measured spread at its corner role, is closed in place, and a deeper miss, a miss beyond its own corner's spread, or any other failed bar goes to the back-out. A setup failure counts from the lower of zero and its base slack, a hold failure by its slack, and the configured guard band stands in where no spread was measured. An endpoint that passed setup in the base and is missing from the result counts as failing, so it sends the round to the back-out. The judge folders are written by the test. |
| `test_closure_sweeps.py` | In-place Vt closure on fake timers whose slacks move a fixed amount per Vt step. A swap is kept only if its endpoint gains, its check's negative slack summed over the scenarios falls, no endpoint newly fails either check and the other check's negative slack does not grow. The next sweep works on what the timers list, and the closure stops after `route.closure_sweeps` sweeps or a sweep that keeps nothing. A setup failure that failed in the start is closed to its start slack only. |
| `test_rebuilt_nets.py` | The allowance for the rebuilt merged net. A scaled RC network multiplies every resistance and keeps the capacitance, and the joined SPEF fragment does the same for every `*RES` value. The slow and typical timers read the late fragment and the fast timers the early one, or one fragment with unit factors. The defaults and ranges of `rebuilt_net_late`, `rebuilt_net_early` and `closure_sweeps`. On the removal case a late factor of 2 gives the far flops the slew and wire delay of the driver's waveform on the joined network with its resistance doubled, and an early factor of 0.5 gives no larger early slew. |
| `test_tools.py` | The sum of signoff's power table refuses a table of another format. |
| `test_rebuilt_nets_tool.py` | The merged-net measurement tool. A two-net merge (with a coupling capacitor that the SPEF names from the other net), a chain of three buffers listed out of order and a routed net with a loop give the Elmore delays, path resistances and ratios worked by hand. An unreadable SPEF or change-list line, a removed buffer or routed net that is missing, a sink without a pin capacitance and a missing file each fail with a message and write nothing. |
| `test_ci_gate.py` | The CI gate on the reduced pass. A bar table whose only miss is the leakage cut passes. Any other missed bar, a new bar kind that is missed, a missing bar family, an unreadable line or a missing table fails, and so does a dont-touch instance that the delivered DEF lost, resized or moved. The summary prints the delivered list that the pass record names, and a record that names none fails. |
| `test_delivered_changes.py` | The delivered list. On eight cells, the first route's list, the back-out's reverts and the closure's Vt changes compose into one edit per cell from its start master: a Vt edit with a closure step, a size edit with a Vt change on top, a reverted edit changed again, an unedited cell stepped twice, a cell back at its start master with no edit, and the kept removal last. Applied to the start's instances, the list gives the delivered masters and removal. A closure change from a master that the cell did not have, on a removed buffer or of another kind, and a revert that is not in the list are refused. The pass's step writes the list with the start's SHA-256, and stops with an internal failure when the delivered masters differ. `tools/compare_masters.py` on four small databases matches a rebuilt one whose fill differs, names a master that differs and the start's buffer that the delivered one lacks, and fails on a missing or unreadable database. |
| `test_delivered_list_spec.py` | The delivered list, from the specification. On thirteen cells, the first route's list, the back-out's reverts and the closure's Vt steps compose into the list derived by hand: kept swaps run from the start master to the closure's last master as size or vt edits, cells that only the closure changed get one vt edit, reverted cells and a reverted removal included, cells back on their start master get none, and the kept removals come last. The pass writes the list with the format line and the start's SHA-256, and its record names the list, its edits by kind and the 14 instances matched. Through `pwrec run` on a stand-in pass, a delivered database with other fill passes the match, and a master, a removal, a tap cell or an added instance that differs, or a closure change from a master that the cell did not have, ends with exit code 3. `tools/compare_masters.py` matches a rebuild with other fill, names each of those differences with exit code 1, and gives exit code 2 for a missing or unreadable database. The case builds its eight databases in OpenROAD in a few seconds. |
| `test_check_changes.py` | `pwrec check CONFIG CHANGES` on the routed reduced block refuses a list with a wrong from-master with exit code 2 and writes nothing, and accepts the empty list. |
| `test_cli.py` | `pwrec check` on a bad or missing configuration exits with code 2, a message on standard error and nothing written. `pwrec compare` on a missing folder fails. |
| `test_tool_gaps.py` | `pwrec judge` on a missing configuration, database or SPEF, or with OUT equal to the database's folder, exits with code 2 and writes nothing. A pass that gets past its input checks and stops with exit code 3 leaves `pass.log` holding exactly the lines it printed on both streams, and none of an earlier pass, while a pass stopped by a missing database writes none. `endpoint_changes.tsv` of two hand-made judgements has one row for each new setup or hold failure, fixed failure and failure missing or unconstrained in the base, in ps to three decimals and sorted, and none for an endpoint that passes or fails on both sides. `compare` hands the configuration's `dont_touch` patterns to the dont-touch tables of both databases, seen through a stand-in for OpenROAD. |
| `test_macro_buffer.py` | A buffer on a pin of a pad, a ring or an SRAM is never a removal candidate and is never removed, beside a control buffer between two registers that is one. The pad and ring cells have standard-cell masters as stand-ins, so only their LEF class makes them macros, and they are never edited themselves. |
| `test_predicted_slack.py` | The engine's WNS and TNS per scenario. TNS sums the negative setup or hold slacks and reads 0 where none fails, follows a committed move, and the prediction that `optimize` reports is never positive. |
| `test_recovery.py` | Recovery on the shared-slack case. Both Vt steps forced take P below zero and one revert makes it whole, and one step forced inside the guard band is reverted back to P's floor. The reason row names P's check, mode and corner, and a timing reason leaves an endpoint below zero, a guard reason above zero but inside the guard band. A sweep afterwards does not take the reverted step again. On the back-propagation case, a lower Vt on a load of the weak inverter's net slows the endpoint through the NAND2's output slew, off the worst path, and recovery finds and reverts it. |
| `test_fanin_cost.py` | The fan-in term of the local cost on the side-load case. A setup weight on D alone draws X to the candidate of least input capacitance, a hold weight on D alone to the one of most, and the chosen input capacitance moves one way only as either weight grows. |
| `test_backprop.py` | Back-propagation of the multipliers. On two paths that meet at a NAND2, the flow into every cell equals the flow out, at both corners. A weak inverter off the late path, timed or hanging on an unconstrained input, carries no late flow, yet its slew sets the NAND2's late output slew, and its input pin's sensitivity matches the weighted change of the downstream delay that the slow tables give, as do those of the NAND2's input and of the buffer that drives only the endpoint. |
| `test_timer_apply.py` | The timers' apply and revert of a change list, on a database built from a netlist of eight ASAP7 cells. Every timer takes the Vt change, the downsizing and the removal, the buffer's sinks join its input net with both wires, and reverting the list gives back the start export exactly. The back-out's one-edit lists revert alone, the removal putting the buffer back between the nets it joined. |
| `test_conditional_arcs.py` | The MAJx2 has three conditional arcs from each input, one for each state of the other two. For every candidate, corner, arc and input edge the engine's late delay and slew are those of the slowest conditional arc and its early ones those of the fastest, as OpenSTA takes them. |
| `test_relax_convergence.py` | Convergence of the relaxation. A register drives branches of six and five inverters into a NAND2 and a flop at +40 ps: the choices stop changing within twelve iterations, the endpoint keeps its floor and leakage falls, where a fresh distribution of the flow each iteration swung both branches between SLVT and RVT for good. The mean of two distributions passes the endpoint's whole multiplier through the NAND2, with each branch's share the mean of its two shares. A launching register's clock-to-output arc carries its endpoint's multiplier, so the register keeps a flavor that holds the endpoint's floor. One iteration moves an endpoint's multiplier by at most one price unit over the square root of the iteration, far above or below its floor. The record has the specification's columns. |
| `test_price_unit.py` | The price unit of the multipliers is the leakage that one step down saves per ps of delay that it costs a movable cell, taken from the slow tables, and lies within the figures of the case's own cells (equal to it with one movable cell). |
| `test_beside.py` | Steps run beside a pass. A step's value comes back where it is joined, its error is raised there, and closing waits for a step that nothing joined. |

The inputs are in `tests/cases`:

| Folder | Content |
|---|---|
| `config` | Configurations, good and bad, with a one-line SDC. |
| `changes` | Change lists, good and bad. |
| `engine` | The configuration that the engine cases share. |
| `removal`, `side_load`, `shared_slack`, `hold_cell`, `policy`, `pad_ring` | Export folders (`func_slow`, `func_fast` and `typical`) of hand-made netlists, and the SPEF of the removal case. |
| `ci_gate` | A bar table of the reduced pass, a start DEF and the dont-touch column of its export. |
| `leakage` | The script that builds the two leakage databases (their netlists are written by the test itself), their SDC, SPEF and configuration. |
| `macro` | A LEF of its own (a row site, buffers named `fakeram_buf_x2` and `x4`, a memory, an analog block, a pad and logic blocks) with one file for each conflicting master, Liberty fragments of the three corners and of the blocks, the script that links the databases (their netlists are written by the test), a configuration and an export folder. |
| `apply` | The script that builds the change-list database (its netlist and SPEF are written by the test), its SDC and configuration. |
| `rebuilt_nets` | Start and routed SPEFs, change lists and pin tables of a two-net merge and a three-buffer chain, and their broken copies. |
| `delivered_list` | The start table of the delivered-list case, with its fill and tap cells, the first route's list, the back-out's reverts, the closure's Vt steps in order, the delivered list derived from them by hand, the fill of the delivered and rebuilt databases, a configuration and SDC, and the scripts that build a database from the netlist that the test writes and list its instances. The lists' start SHA-256 is a placeholder, since the test builds the start. |

The export times were taken from the ASAP7 Liberty tables with the 5%
derates, and each test first checks that its case still has the
property it was built for (for example that the near wire alone would
let the removal pass), so that a change in the libraries shows as a
failure of the case and not as a silent pass.
The times of `pad_ring` are rough figures near those of the tables, because
that case tests the edit policy and no timing.
