pwrec design review
===================

The plan of pwrec was reviewed against the requirements before design work
began. Every finding is a concrete case on which the plan gave a wrong,
illegal or over-budget result. Findings 1 to 10 came from the review, and
findings 11 to 13 were found afterwards by reading the plan again. The plan
was fixed for all of them, and the fixes are set out in the pwrec
specification, sections Method, Bars, Guard band and Pass time and memory.
Findings 14 to 32 were found later, on the reduced block, in the full-size
passes, by the timer correlation, by the planted faults, by reading what
had been built or by timing CI. Each names where it was found.

A finding is high when a pass could deliver a result that breaks a bar or a
requirement, and medium when it wastes a pass or leaves a bar unshown. A
cover marked open has not landed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Twelve fakeram7_256x32 macros leak 1.547 mW at TT, several times the
       standard cells' total. A true 15% cut of standard-cell leakage then
       reads as 1 to 3% on sign-off's ``leakage_power_mw``.
     - high
     - The bar sums the instances of LEF class ``CORE`` in
       ``power/instances.tsv``, cross-checked by per-instance
       ``report_power``. SRAM leakage is reported beside it.
     - ``tests/test_leakage_bar.py`` (a judged case with tie, tap, fill,
       decap and SRAM instances), and the full-size figures in the first
       imgpipe pass record.
   * - 2
     - A NAND2x1 drives a buffer over 5 um, and the buffer drives six sinks
       over 150 um. Timed with the output net's RC deleted, the removal
       sees 5 um of wire and passes. Routed, the NAND2x1 drives about
       155 um and fails.
     - high
     - Each removal is timed with both extracted networks joined at the
       buffer's pins, and stays provisional until fresh extraction.
     - ``tests/test_removal_parasitics.py``.
   * - 3
     - An endpoint fails by 3 ps after the route. Reverting its downsizing
       by replay costs another 25-minute route, which moves other nets, so
       endpoints at +2 ps fail. Six such endpoints take the pass past two
       and a half hours, with no stop.
     - high
     - Reverts are chosen one at a time in the timers on the fresh
       extraction, go into one route per round, at most two rounds, and
       are followed only by in-place Vt changes.
     - ``tests/test_review_cases.py`` (``make review-cases``): a downsizing
       forced onto a reduced-block trunk fails setup after the first route,
       the back-out names and reverts it, and the second round meets every
       bar but the leakage cut (``runs/review_cases.md``).
   * - 4
     - Downsizing X from NAND2x2_SL to NAND2x1_R takes 1.2 fF off its
       driver D, which speeds up by 1.7 ps at the fast corner, so flop F
       on D's other branch fails hold. The path from D to F holds no edit
       to revert. A rerouted clock leaf can break a dont-touch
       synchronizer's hold in the same way.
     - high
     - Reverts include edits on every sink of the path's nets. Failures
       with no edit are closed by in-place Vt changes. The guard band
       starts at 7 ps and is replaced by the spread on unedited endpoints.
     - ``tests/test_side_load.py``, ``tests/test_guard_band.py``, and the
       spread measured after each route of the second imgpipe pass.
   * - 5
     - A register-bus input buffer with 200 ps of slack is removed, although
       sign-off wants a buffer at each switching port. ``remove_buffers``
       with an empty list, as an empty change list would give, strips every
       buffer, the clock tree included.
     - high
     - Buffers on port nets are never candidates. Removals are applied by
       instance. Edits on nets named by electrical or DRC failures are
       reverted.
     - ``tests/test_port_buffer.py``. The empty change list's replay to
       an unchanged netlist is run in each pass (``null/``).
   * - 6
     - The five steps summed to exactly 60 minutes without the extraction
       after the back-out route or a DRT-1231 restart, with a 15-minute
       route. Thirty full timer updates at 160,000 pins take about 28
       minutes alone.
     - high
     - Delta timing in the engine, with a timer update every 5 to 10
       iterations. The route is budgeted at 25 minutes and the pass at 55.
       The empty-list reference route belongs to the baseline.
     - The step times of the first imgpipe pass record (52.1 minutes).
   * - 7
     - Path P has +6 ps through A and B, and one Vt step of either costs
       about 4 ps. A batched sweep accepts both, P ends at -2 ps, one is
       reverted, and the next sweep takes it again.
     - medium
     - A slack ledger per endpoint charges every accepted move and refuses
       one that overdraws.
     - ``tests/test_ledger.py``.
   * - 8
     - A hold buffer BUFx2_L misses hold by 2 ps. With its fast-corner delay
       added to the cost, a rising multiplier pushes it toward SLVT and hold
       gets worse.
     - medium
     - The hold term is subtracted: leakage + Σλ·d(slow) − Σμ·d(fast).
     - ``tests/test_hold_multiplier.py``.
   * - 9
     - On an RVT-primary baseline the low-Vt cells may hold a quarter of the
       leakage and sit on critical paths, so three quarters of them must
       rise a full Vt step. Nothing showed that 15% is reachable.
     - medium
     - The frozen baseline's record gives the bound (low-Vt leakage whose
       routed slack covers one step) before tuning. The bar stands.
     - The bound in the baseline run record (81% of the standard-cell
       leakage, against the 15% bar).
   * - 10
     - Two stock configurations of a 2,000 to 4,000-cell block, a pass, two
       sign-off runs and three planted-bug runs take 22 to 40 minutes
       against 20.
     - medium
     - One stock configuration of a 1,500 to 3,000-cell block at a committed
       period. Planted bugs are caught by unit tests and by ``check``,
       ``optimize`` and ``compare`` on the export.
     - The CI time in the README (31 minutes on this machine, over the
       aim; listed as a known issue).
   * - 11
     - The worst slow path is at -20 ps with every cell already SLVT, and
       falls to -22 ps after a neighbouring net is rerouted. It holds no
       edit to revert and no Vt step to take. A short all-RVT hold path
       going from +1 to -1 ps is the same case for hold.
     - high
     - A Vt-only change list, closed on the start layout and its
       extraction, is kept and delivered whenever the rerouted result
       cannot be closed, since it moves no wire.
     - ``tests/test_review_cases.py`` (``make review-cases``): a removal
       forced onto a reduced-block trunk with one routed round cannot be
       closed, and the Vt-only list is delivered.
   * - 12
     - Halving an RVT INVx2 saves about 49 pW. A third of 48,000 cells
       resized so saves about 0.8 uW, as much as 86 SLVT-to-LVT swaps that
       move no wire, but touches nearly every net and turns the ECO route
       into a full reroute, 55 + 30 = 85 minutes against 60.
     - high
     - Vt first. A size change or removal must save
       ``optimize.touched_net_price_pw`` for each net it touches, and
       touched nets are capped by ``optimize.max_touched_nets``.
     - ``tests/test_routing_cost.py``, and the first imgpipe pass record
       (886 touched nets, 17.2-minute route).
   * - 13
     - Dont-touch net n1 runs from U1 to buffer B, and neither cell is
       marked. Removing B merges n1 with B's output net, and downsizing U1
       makes n1 a touched net that is rerouted.
     - high
     - A cell with a pin on a dont-touch net is never edited. The net's
       wires are kept out of the ECO route, and ``compare`` checks its
       connections and wires against the start.
     - ``tests/test_port_buffer.py`` (cells on a dont-touch net are never
       edited) and ``tests/test_dont_touch_nets.py`` (a net held through a
       reduced-block replay beside an edited cell, and a planted wire change
       that fails the comparison).
   * - 14
     - Found on the reduced block. The engine's delta timer let through a
       downsized reset buffer (BUFx6f_L to BUFx2_R, 16 loads) that OpenSTA
       on the same start parasitics puts 47 ps below a 1.9 ps endpoint.
       264 to 402 endpoints ended below their floor.
     - high
     - Every list is applied in the scenario timers before routing, and
       the edits on each failing endpoint's path, side loads, removed
       neighbours and fan-in cone are reverted in batches until no
       endpoint is below its floor. A Vt sweep then adds only what
       OpenSTA accepts, and drops a batch whole if it cannot be repaired.
     - The reduced pass in CI and the full-size run record.
   * - 15
     - Found on the reduced block. A replay that reroutes nothing still
       judged 2.4 ps worse than the baseline. The baseline judgement had
       been cached by the database's hash alone and predated a change to
       the constraints.
     - medium
     - The cached baseline judgement is keyed by the database, the
       constraints, the mode variables and the libraries, and the empty
       change list's route by the database. A replay that touches no net
       keeps every wire.
     - The reduced pass in CI.
   * - 16
     - Found in the first imgpipe pass. Buffers in front of wide fanouts
       were removed. The engine put the worst sink of each merged net at
       246 to 311 ps, and the route gave 320 to 362 ps against the 320 ps
       limit, so slew violations at SS went from 153 to 306. The back-out
       looked only at timing paths and had nothing to take.
     - high
     - Pins on a merged net are held to 0.75 of their slew and capacitance
       limit. An OpenSTA electrical check follows the timer check, and the
       back-out reverts the edits on the driver and loads of every net with
       a new violator.
     - ``tests/test_electrical.py``, the back-out from the first pass's
       routed round (``runs/imgpipe_pass1_backout.md``) and the second
       imgpipe pass (196 to 127 slew violations at SS between its rounds).
   * - 17
     - Found in the first imgpipe pass. One removal a net a pass left chains
       of hold buffers nearly whole, and 516 were refused as merged.
     - medium
     - A removal on a net that a removal has already merged is timed with
       the networks joined across every removed buffer, in the engine and
       in the timers.
     - ``tests/test_hold_chain.py``, and the second imgpipe pass (1,053 of
       1,616 hold buffers removed).
   * - 18
     - Found by the timer correlation. On the reduced block a buffer slowed
       a mem_clk path by 48 ps while the pin's worst arrival came from a
       pixel-clock path under a 500 ps bound, so the engine kept
       ``out_data[15]`` at +42.2 ps where OpenSTA had -19.4 ps. Folded rise
       and fall, the total load on a merged net's driver and the first path
       group's path did the same on other endpoints.
     - high
     - Data pins carry slack per edge, arcs follow their timing sense, a
       merged net's driver sees an effective capacitance, and the timer
       check reverts only edits that move the failing check the right way.
     - ``tests/test_correlation.py``, ``make reduced-correlation`` in CI and
       ``runs/imgpipe_correlation.md``. Merged nets are timed from the
       driver's waveform on the joined pi model since, and imgpipe's check
       reverts 2.2% of the engine's edits (13.7% in the third pass). Open:
       the reduced block's check reverts 9.9%, and that imgpipe list has
       not been routed.
   * - 19
     - Found on the reduced block. A sweep step on a cell driving a side
       input slowed the output slew of a path cell, twelve endpoints ended
       0.5 ps below their floor, the check stopped before the fan-in cone,
       and every batch was dropped.
     - medium
     - The check widens to the cone instead of stopping, and a batch is
       judged against the state before it.
     - The reduced pass before and after (``runs/imgpipe_correlation.md``).
   * - 20
     - The pass counted 127 and 0 slew violations at SS and FF where
       sign-off counted 153, 71 and 32 at SS, TT and FF. The first count was
       taken on a delivery with 12,919 unrouted nets, and TT was not judged.
     - medium
     - Each mode gets a typical process that checks slew, capacitance and
       fanout, and violators are counted once per pin as sign-off counts
       them.
     - ``tests/test_judge_signoff.py``.
   * - 21
     - Found on the reduced block. The Vt-only list was delivered only if it
       met every bar, leakage included. Where both results missed the cut,
       the pass delivered a closed result with 33 newly failing endpoints.
     - high
     - The leakage cut is a goal and the other bars are safety bars. The
       result with the lowest leakage of those that hold every safety bar is
       delivered.
     - ``tests/test_review_cases.py`` (the unclosable case) and
       ``tests/test_electrical.py``.
   * - 22
     - CI accepted a missed bar of any kind on the reduced pass as a listed
       miss, so a hold-breaking list would have passed.
     - high
     - Only the leakage cut may be a listed miss. The gate reads the
       delivered result's bars and fails on any other miss or an unread
       line, and sign-off's equiv and frozen checks run on the result.
     - ``tests/test_ci_gate.py``, and a reduced pass with 27 hold buffers
       forced out, which the gate failed on 8 hold violations.
   * - 23
     - Found in the second imgpipe pass. Removing the buffers of a fanout
       tree in front of 130 line-store registers passed OpenSTA with the
       joined networks, but after the route 52 endpoints failed setup by up
       to 37 ps.
     - high
     - The back-out reverted the tree's removals and resizes (47 edits)
       and the second round met every bar. A high-fanout merged net is
       rebuilt by the router, which the joined network does not model. The
       engine and the OpenSTA checks now give merged nets an allowance for
       the rebuilt net (finding 27).
     - ``runs/imgpipe_pass2.md``. In the release run, whose engine agreed
       with OpenSTA on the start, 1,298 removals reached the route and 71
       endpoints fell up to 51 ps short (``runs/imgpipe_release.md``). With
       the allowance, pass 5's first route missed by 5 endpoints and
       10.4 ps, and its result kept 1,197 removals under every bar
       (``runs/imgpipe_pass5.md``). Pass 6's first route missed by 8
       endpoints and 11.5 ps, and its result kept 1,174 removals under
       every bar (``runs/imgpipe_pass6.md``).
   * - 24
     - Found in the third imgpipe pass. The first route left seven endpoint
       checks at most 2.2 ps below their bar, inside the measured reroute
       spread of 9.9 ps. The back-out reverted 17 edits and a second route
       of about 19 minutes followed, which alone put the pass past its hour.
     - medium
     - A round that misses timing bars only, each endpoint by no more than
       the round's measured guard band at its corner, is closed in place by
       Vt changes first, and the closed result is delivered if it holds
       every safety bar. Deeper misses, lost endpoints and other failed
       bars still go to the back-out.
     - ``tests/test_shallow_closure.py``, the fourth imgpipe pass (seven Vt
       changes, one route, every bar met in ``runs/imgpipe_pass4.md``) and
       the review case of finding 3 (``make review-cases``), whose forced
       miss lies far outside the reduced block's spread of under 1 ps.
   * - 25
     - Found in the release run. The in-place closure after the second
       route checked only that each swap helped its own endpoint and did not
       raise the other check's negative slack. Its 42 Vt changes took the
       32 failing endpoints to three, but those three had passed before the
       closure (+0.19 ps to -0.12 ps on ``u_cfg.hold_coef[53][3]``), slowed
       by faster cells that loaded a shared driver. The closed result
       missed six bars and the Vt-only list was delivered.
     - high
     - A closure swap is kept only if every endpoint below zero slack
       after it, in either check and any scenario, was below zero before
       and has lost no slack. After each sweep the timers list what still fails, and the next
       sweep works on that list, up to ``route.closure_sweeps`` sweeps.
     - ``tests/test_closure_sweeps.py``, and ``tools/close_round.py`` on the
       release run's second round (``runs/imgpipe_closure_replay.md``).
   * - 26
     - Found by the test of the timers' failing-endpoint list. A reply line
       of 17 kB from a timer process came back with part of it missing at
       about 12 kB, so names and figures in a long reply could be wrong
       without an error. Path-cell lists of long paths with many side loads
       can reach that length.
     - medium
     - A reply over 8 kB goes through a file that the timer process writes
       and the caller reads and deletes, and a missing or unreadable reply
       file is an error. The failing-endpoint list is always written to a
       file and its row count checked against the reply.
     - ``tests/test_failing_endpoints.py``, which failed on the 17 kB reply
       before the change.
   * - 27
     - Found in the release run. The router rebuilds a merged net as one
       tree over all its pins, and on ``net1963`` a far sink's path
       resistance went from 1.7 to 4.3 kOhm, with 188 new slew violators
       after the route. The joined start networks that the engine and
       OpenSTA timed gave no hint of it.
     - high
     - Late timing of a merged net scales the joined network's resistance
       by 2.0 and early timing by 0.5, near the 95th and 5th percentiles of
       the routed-to-joined Elmore ratio over the release run's 3,702
       merged-net sinks, in the engine and in the OpenSTA checks before the
       route.
     - ``tests/test_rebuilt_nets.py``, ``tools/rebuilt_nets.py`` with
       ``runs/rebuilt_nets.md``, and the fifth and sixth imgpipe passes
       (``runs/imgpipe_pass5.md``, ``runs/imgpipe_pass6.md``).
   * - 28
     - Found after the review, by reading what had been built. The Liberty
       reader took every cell named ``fakeram*``, and every cell of a file
       under ``macro_liberty``, for a macro, and nothing compared that with
       the LEF class. A CORE buffer named ``fakeram_buf_x4`` was then never
       edited (reason ``macro``). A memory group on a CORE master, or a
       BLOCK master on a row site that Liberty describes as a buffer,
       passed ``pwrec check``, and such a BLOCK buffer in a corner's
       Liberty would be a candidate of the CORE buffers, outside the
       leakage bar's CORE sum. A master with no Liberty cell stopped the
       check with an internal failure.
     - high
     - A master is a macro by its LEF class (``BLOCK``, ``PAD`` or
       ``RING``) or by a memory group or ``is_macro_cell`` in Liberty.
       ``pwrec check`` reads the class, site and height of every master in
       the database and stops with exit code 2, naming the master and both
       statements, where the two disagree, and names a master with no
       Liberty cell the same way.
     - ``tests/test_macro_class.py``, whose ten cases all failed before the
       change.
   * - 29
     - Found after the review, by the planted faults. Six faults in copies
       of the engine and the Tcl layer (F10, F11, F14, F16, F18 and F21 of
       the fault table) passed every check: a buffer on a pin of a pad or
       ring cell became a removal candidate, recovery's refusal took the
       wrong kind, the engine predicted a wrong hold TNS, the fan-in term
       of the local cost and the back-propagation of the multipliers were
       broken, and the timers applied a change list wrongly. No unit case
       read any of them.
     - medium
     - Unit cases written from the specification on a few cells each. F11
       only changes a kind that the reason record replaces with
       ``reverted``, so it is listed as equivalent, and F25 was drawn in its
       place. Three further rows (F22 to F24) were drawn in the graph, the
       relaxation and the timers, and the two that the first run missed got
       cases of their own, as did F25.
     - ``tests/test_macro_buffer.py``, ``test_predicted_slack.py``,
       ``test_recovery.py``, ``test_fanin_cost.py``, ``test_backprop.py``,
       ``test_timer_apply.py``, ``test_conditional_arcs.py`` and
       ``test_price_unit.py``, and ``tests/faults/table.tsv`` run by
       ``make faults`` (22 caught, 3 equivalent).
   * - 30
     - Found after the review, by reading what had been built. A result
       delivered after a back-out and an in-place closure was built in
       three steps: the first list, a second route of that list less the
       reverted edits, and Vt changes made in the timers on the second
       route's database and written from there. The closure's changes
       existed only as one-edit lists against that database, and no single
       change list replayed on a fresh copy of the start rebuilt the
       delivered result.
     - high
     - Every pass writes ``delivered_changes.txt``, one list from the start:
       the first list less the back-out's reverts, with each closure change
       composed into one edit from the cell's start master to its final
       master, or the Vt-only list when that is delivered. The pass applies
       it to the start's instances and stops with exit code 3 unless it
       gives the delivered masters and removals exactly, fill aside.
       ``tools/compare_masters.py`` checks two databases the same way.
     - ``tests/test_delivered_changes.py``, and ``tests/test_review_cases.py``
       (``make review-cases``): the delivered lists of the forced back-out
       case and of a case closed in place, replayed on the start, give the
       delivered masters and removals and meet every bar when judged again
       (run record Routed review cases on imgpipe_reduced, section Delivered
       lists).
   * - 31
     - Found after the review, by timing CI step by step. CI on the reduced
       block missed its twenty minutes, and its critical path was the stock
       flow followed by the pass. On four loaded CPUs the pass spent 81 s
       judging the start and 38 s replaying and judging the Vt-only list,
       one after another with the optimization and the route, although
       nothing reads either until round 1 is judged. It also parsed the
       Liberty files in Python twice (52 s for the second time), and the
       routed tests, one after another in one process, took 598 s, so a
       faster pass would have waited for them.
     - medium
     - ``overlap_judgements`` runs the start's judgement beside the export
       and optimization and the Vt-only list's beside the route. It is on
       for the reduced block only, because at full size it would add six
       OpenSTA processes to the timers' and the router's memory. The input
       check hands its parsed library to the engine. CI runs the routed
       test files side by side and the faults that need no layout beside
       the flow.
     - ``tests/test_beside.py`` and ``tests/test_config.py``. The reduced
       pass with and without the setting gave the same change lists and
       bars in 842 s against 1,128 s on four loaded CPUs. Two CI rehearsals
       on a loaded machine took 31.0 and 31.8 minutes, the first failing
       on time-outs at a lower priority, so twenty minutes is not shown
       (run record imgpipe_reduced pass, section Critical path).
   * - 32
     - Found after the review, in the relaxation's per-iteration record on
       the reduced block and on imgpipe. From the third iteration the
       choices swung between two states. On the reduced block, from the
       sixth iteration on, 82 to 99% of the cells that an iteration changed
       went back to the master they had two iterations before. From the
       eighth on the arc weights changed by 64 to 72% per iteration, while
       the endpoint multipliers changed by 4 to 16%. Each iteration gave an endpoint's flow to its worst path of the
       moment, so the path that lost it fell back to low leakage. Launching
       registers got no flow and went to RVT, so the accounts of their
       endpoints never cleared and their multipliers rose without end. The
       imgpipe configuration kept two iterations, and the recovery and the
       sweep did the rest.
     - medium
     - The arc weights that price iteration k are the mean of the k
       distributions so far. A register's clock-to-output arcs take the
       flow of its outputs. An endpoint's shortfall is clipped to three
       guard bands, so one iteration moves its multiplier by at most one
       price unit over the square root of k. The relaxation stops early
       only when no cell moves and no account is below its floor. The
       engine writes ``relax/iterations.tsv`` on every run. On imgpipe's
       curve the default became 24 iterations, whose change list the
       engine puts 31% below that of the two iterations before.
     - ``tests/test_relax_convergence.py``, whose six cases of the method
       all failed before the change, and ``runs/relax_convergence.md``.

entcoder plan
-------------

The plan of the entropy coder, in the entcoder specification, was reviewed in
the same way before its RTL was written, by working concrete cases through
it. The plan was fixed for every finding, in the sections that each fix
names. A finding is high when a consumer could decode a frame with the wrong
table or the core could read a register while the bus writes it, medium when
a reader could see a state that the core never had or the plan's figures
would mislead the flow, and low when the plan leaves a case unstated. A
cover marked open has not landed yet, or leaves the part of the case that its
row names unchecked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame sent before commit C1 waits in a stalled input slice while C1
       and a second commit C2 are built, so C2's table codes it. With a
       one-bit out_table, C2's tag equals that of the table before C1, and
       the frame is decoded with the wrong table. A core reset between
       frames after two commits gives tag 0 again while C2's frames are
       still in the FIFO.
     - high
     - out_table and STATUS.TABLE are two bits. Tag 0 is the identity table
       after a reset, and accepted commits cycle through 1, 2 and 3. At most
       two commits may be written while a frame sent before the first is
       undelivered, and none after a core reset until the frames sent before
       it are delivered or cut (sections Bitstream format and Commits).
     - Testbench run ``+test=commit``, in which short frames wait in a
       stalled input slice across one commit and across two, and two
       commits are followed by a core reset, and ``+test=core_reset``, whose
       commits after each reset take tag 1 again. Every frame is decoded
       with the table that its out_table names, and a frame that two tables
       with its tag could have coded fails the run. The model test of the
       tag cycle and its restart.
   * - 2
     - A bus reset arrives while a taken commit waits on an open frame. The
       core can still take a request that the reset has cleared, two
       synchronizer stages later, and the reading flag that held busy high
       had a gap in the check step between the two passes. After the
       hold-off the bus takes a LEN write while the builder reads the
       holding registers.
     - high
     - One core flag, active, rises in the cycle in which the core takes a
       request and stays up through the wait for the frame end, the count,
       the check and the write. busy ORs its synchronized copy, and the core
       starts a build only while it is set. After a bus reset the commit is
       built if and only if active rose, which the core settles within three
       core cycles of the reset, and COMMITS in STATUS tells which once busy
       falls (sections Commits, Resets and Clock crossings).
     - Testbench run ``+test=bus_reset``, with bus resets during a build,
       while a taken commit waits on an open frame and in the cycle after
       the CTRL write. COMMITS tells whether each commit was built, the
       write after the reset must fall in the window that the build's length
       gives, and a write that reached a holding register during the build
       would show as a decode mismatch (section Verification). All three
       commits were built, so a dropped commit is not reached, and an
       acknowledge raised for the withdrawn request passes every run. Both
       are open.
   * - 3
     - A core reset clears the FIFO write pointer at once, a jump of several
       bits in its Gray code, while the read side goes on reading for up to
       three out_clk cycles. The read side can then see a pointer ahead of
       its own and read a stale frame a second time.
     - medium
     - core_rst_n resets the input slice, the lookup stage, the packer and
       the builder only. The FIFO and the output slice are reset by
       out_rst_n alone, so the words already in the FIFO drain in order and
       no pointer jumps while the other side runs. The port rules are kept
       (section Resets).
     - Testbench run ``+test=core_reset``, with a core reset while three
       whole frames wait in the FIFO and out_ready is low. A frame read a
       second time matches no frame sent and fails the run. The three frames
       arrived, though the testbench would also let them be lost.
   * - 4
     - After a core reset that follows a build, LOADED, REFUSED and TABLE
       cross on separate synchronizers, so a read can return LOADED 0 with
       TABLE 1, a state that the core never had.
     - medium
     - The core changes its status bits in one cycle, only at a build end
       and at a core reset. The specification states the window of three
       bus_clk cycles in which a read can mix old and new bits, and busy
       falls one cycle after the bits settle, so a read after busy reads 0
       is consistent unless a core reset fell within the window (section
       Registers).
     - Testbench runs ``+test=commit``, ``+test=core_reset`` and
       ``+test=bus_reset``, which read STATUS once busy reads 0 after every
       commit, those built after a core reset among them. It must give
       exactly the state that the commits so far leave.
   * - 5
     - The critical-path table undercounted. The lookup register needs an
       enable under back-pressure, which gives 13 levels and 403 ps against
       the 400 ps period. The builder's count path had 78 loads on one
       select bit, 12 to 13 levels or about 390 ps. The check adder and
       compare, at least 12 levels, were missing.
     - medium
     - The table is re-derived with the enable selects. Each length register
       has its own incrementer and a registered one-hot select, the check's
       sum and compare take a stage each, and the planned period is 420 ps
       (330 ps reduced). The build bound 2N + L + 8 stands, with N + 2 cycles
       to count, L + 2 to check and N + 4 to write (sections Timing and
       Commits).
     - The full block's runs to the clock tree at 420 and 560 ps (section
       Timing). The lookup took 490 ps against its estimate of 403 ps, and
       the period was set at 600 ps. The routed run at 600 ps missed by
       38.99 ps at SS (RVT), in the write decode. At 690 ps the routed
       RVT baseline meets setup with +4.02 ps on the lookup, below the
       aim of +5%, since the stock power recovery spends the longer
       period's slack.
   * - 6
     - The cell estimate added 15 to 25% for buffers and repair, a share
       that nothing supported. imgpipe's flow added 6.5% from synthesis to
       routing.
     - low
     - The buffers are counted from the high-fanout nets, at about F / 7
       buffers for a net of F loads, plus the clock tree and a hold share
       taken from imgpipe. The synthesized count then showed the plan's
       figures for an enable and a mux bit too low, and section Cell
       estimate gives both counts with the corrected figures.
     - The counts after synthesis (35,549 cells) and after the tree (34,145
       at 560 ps) in section Cell estimate. The block lies about 40% above
       the requirements' figure of about 25,000 cells, which is open.
   * - 7
     - The plan relied on async_fifo's latency of three cycles a side, on
       its reporting full while its write side is in reset, and on an empty
       skid buffer's ready in reset, without stating any of them.
     - low
     - Section Reused modules states each as a requirement on sync2,
       async_fifo and skid_buffer. Their code meets all of them. skid_buffer
       already ANDs in_ready and out_valid with its own reset, and the
       input slice's reset is core_rst_n.
     - Every testbench run checks in_ready low at each core edge of a core
       reset and out_valid low at each out_clk edge of an output reset, and
       ``+test=core_reset``, ``+test=out_reset`` and ``+test=test_mode``
       apply those resets in mid-traffic, with a full FIFO and with
       out_ready low. ``+test=worst`` keeps in_ready high at the reduced
       block's 330 ps and at 310 ps at every phase of core_clk against
       out_clk, but in_ready falls at 300 ps at the phases at which their
       edges coincide, where the FIFO rate that section Sizes derives from
       these latencies leaves room. That rate is at least 13% too high, and
       330 ps has about 6% of margin (section Verification).
   * - 8
     - The register map left writes to STATUS and PARAMS, CTRL bits 15:1 on
       read and a CTRL write of 0 unstated. PARAMS bits 15:8 overflow for a
       WORD of 256, and LEN_BITS was given only by example.
     - low
     - Those writes are taken with no effect, the unnamed bits read 0, WORD
       is limited to 128 so that every field fits, and LEN_BITS is
       floor(log2(MAX_LEN)) + 1 (sections Parameters and Registers).
     - Testbench run ``+test=commit``, which writes 0 to CTRL and writes
       STATUS, PARAMS and an unmapped address, all taken without changing
       STATUS or the table, reads back every LEN register, PARAMS and four
       unmapped addresses, and checks CTRL bits 15:1 at 0 on every read of
       CTRL. The model test of PARAMS and of the WORD limit.
   * - 9
     - There was no procedure for changing test_mode, whose AO22 mux
       glitches when its select changes.
     - low
     - test_mode changes only while core_rst_n and out_rst_n are held, with
       both held for four more cycles of the new clock and of out_clk
       (section Clocks).
     - Testbench run ``+test=test_mode +mode=test``, which changes
       test_mode from 0 to 1 under both resets as section Clocks sets out,
       then codes frames and four commits from test_clk, with core_clk at
       1.37 times the period so that a mux that passes it breaks the run.
       RTL simulation gives the AO22 no glitch, so the run shows that the
       block works after the procedure, not that the procedure keeps a
       glitch out.
   * - 10
     - Three testbench statements could not be checked as written: a
       two-edge hold-off after a core or output reset, which have none, a
       write taken "once the build ends", which names no edge, and
       ``+test=worst`` checking in_ready high on every cycle while every
       run stalls out_ready at random.
     - low
     - The hold-off applies after a bus reset only, the write after it is
       taken at the third edge or within six edges of active falling, and
       ``+test=worst`` holds out_ready high (section Verification).
     - The testbench as built (section Verification). A beat presented
       after a core reset must be taken at the first edge, and no request
       at the first two edges after a bus reset. The write after a bus
       reset is checked against a window computed from the build's length,
       since the testbench cannot see active. ``+test=worst`` holds
       out_ready high without random stalls and checks in_ready on every
       cycle of its 4,096-symbol frame.
   * - 11
     - For a last beat that brings fill + n to WORD, the packer text gave a
       full word followed by a last word of 0 bits. out_table was not tied
       to the beat, so a word completed after a commit could take the new
       tag.
     - low
     - That beat gives one word, marked out_last. Each beat carries its tag
       from the lookup, and each word takes the tag of the beat that
       completes it (sections Bitstream format and Pipeline and rates).
     - The model tests of frames that end on a word boundary, and the word
       comparison, tags included, in testbench runs ``+test=frames``, whose
       frames include word-boundary ends and two-word flushes, and
       ``+test=worst``, whose flushes meet a full FIFO. The tag of a flush's
       second word is open. A fault that gives it the next beat's tag
       passes every run, because no run builds a commit while a flushing
       frame's last beat waits in the lookup stage.
   * - 12
     - The holding registers were said to stay stable for at least 2N core
       cycles beyond the bound, which is wrong for a refused build. It reads
       them only in its count step and ends N + L + 5 cycles after it
       starts.
     - low
     - The margin is restated: every read of a build comes before its end,
       and busy falls at least three bus_clk cycles after the end, whether
       the table is accepted or refused (section Clock crossings).
     - The testbench cannot see active and checks the rule through the
       ports. After a CTRL write it offers a write for three cycles, which
       busy must refuse (except for the CTRL write just before a bus
       reset). In ``+test=bus_reset`` the write after a bus reset during a
       build goes to the last LEN register, which the builder reads last,
       and must come after the build's earliest end. A write that reached a
       holding register during a build would show as a decode mismatch,
       since the testbench decodes with the lengths held at the CTRL
       write.
