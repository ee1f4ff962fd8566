pwrec user guide
================

pwrec cuts standard-cell leakage on a block that the stock ORFS flow has
already routed on the ASAP7 kit. It changes the Vt of cells, raising it where
the routed slack allows and lowering it where that buys slack for a larger
saving elsewhere, downsizes low-Vt cells, removes buffers and hold cells that the
routed timing no longer needs, and writes every edit to a change list. The
list is replayed on a fresh copy of your routed database, the router finishes
the touched nets, and the result is judged on fresh extraction against your
database as it was. Your database is never written. This guide takes you
through one pass on your own block. The method, the bars and every file
format are set out in the pwrec specification, which the sections below
point to.

What you need
-------------

Every input is named in one configuration file. ``pwrec check`` reads all of
them before a pass starts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - Requirement
   * - Routed database
     - The ``6_final.odb`` of the stock flow. At least 90%
       of its signal nets must carry wires, and every master in it must have
       a Liberty cell in the configured libraries (fill, tap and other
       physical-only cells aside). It is the start of the pass and the
       baseline that the bars are measured against.
   * - SDC of each mode
     - One or more SDC files per mode, plus the variables that the SDC
       expects. The variables are set as Tcl globals and environment
       variables before the SDC is read. The derates are taken from the SDC,
       which may also mark cells or nets dont-touch.
   * - Liberty at SS, TT and FF
     - The standard-cell Liberty files of the three Vt flavors (RVT, LVT and
       SLVT) at each corner. A file of the slow corner must have ``_SS_`` in
       its name, of the typical corner ``_TT_`` and of the fast corner
       ``_FF_``.
   * - Macro views
     - The Liberty file of each macro (``fakeram7_256x32.lib`` on imgpipe).
       It is loaded at every corner, because the SRAM abstracts carry one
       view. The macro LEF comes with the database. A master is a macro by
       its LEF class (``BLOCK``, ``PAD`` or ``RING``) or a ``memory`` group in
       its Liberty cell, never by its name, and ``pwrec check`` stops where
       the two disagree.
   * - Dont-use set
     - Glob patterns of masters that pwrec must never choose.
   * - Dont-touch set
     - Glob patterns of instance names that pwrec must never edit. They add
       to the dont-touch flags of the database and of the SDC.
   * - Kit files
     - OpenROAD on the path, and the platform's RC rules and ``setRC.tcl``,
       found through ``$PLATFORM_DIR``. When it is not set, pwrec uses
       ``$FLOW_HOME/platforms/asap7`` (``$FLOW_HOME`` defaults to
       ``/opt/orfs/flow``).

The cells that pwrec never edits, whatever the configuration says, are listed
in the specification, section `Edit policy <spec.rst#edit-policy>`_.
They include the clock network, macros, fixed cells and buffers on port nets.

Writing the configuration
-------------------------

Start from ``blocks/imgpipe/pwrec/reduced.toml`` or ``full.toml``. Relative
paths are taken from the folder of the configuration file, and environment
variables such as ``$PLATFORM_DIR`` are expanded. An unknown key is an error.
The whole format is given in the specification, section
`Configuration <spec.rst#configuration>`_.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Key
     - Default
     - Meaning
   * - ``name``
     - required
     - Design name, written into the header of each change list.
   * - ``database``
     - required
     - The routed start database.
   * - ``work``
     - required
     - Folder for every output of the pass. It must not be the folder of the
       start database.
   * - ``rc_rules``, ``set_rc``
     - the platform's
     - RC rules for extraction and the layer RC settings.
   * - ``dont_use``
     - none
     - Master patterns that are never chosen.
   * - ``dont_touch``
     - none
     - Instance patterns (Tcl ``string match``) that are never edited.
   * - ``threads``
     - 8
     - Threads of the router in each replay. The pass's timer pool runs two
       OpenSTA processes per mode (slow and fast) and one at the typical
       corner, five for two modes, and each gets an equal share of the
       threads.
   * - ``overlap_judgements``
     - false
     - Runs the start's judgement beside the optimization and the Vt-only
       list's replay and judgement beside the route. The results are the
       same. It adds up to seven OpenROAD processes to the timers and the
       router, so use it on small blocks only.
   * - ``guard_band_ps.slow``, ``.fast``
     - 7.0
     - Slack in ps that every accepted move must leave on each endpoint it
       changes.
   * - ``[[mode]]`` ``name``, ``sdc``, ``vars``
     - required
     - One table per mode. The name must be letters and digits.
   * - ``[[corner]]`` ``name``, ``role``, ``liberty``, ``macro_liberty``
     - required
     - Exactly one corner of each role ``slow``, ``typical`` and ``fast``.
       Every pattern must match a file, and ``{a,b}`` alternatives are
       allowed.
   * - ``optimize.max_iterations``
     - 24
     - Relaxation iterations.
   * - ``optimize.timer_update_every``
     - 8
     - Iterations between updates of the OpenSTA timers.
   * - ``optimize.touched_net_price_pw``
     - 30.0
     - Leakage that a size change or a removal must save for each net it
       touches.
   * - ``optimize.max_touched_nets``
     - 4000
     - Cap on the nets that a pass may touch (0 for no cap).
   * - ``optimize.workers``
     - 1
     - Engine processes that time candidate moves side by side (1 to 16).
       The change list does not depend on it. Each worker is a forked copy
       of the engine and can grow to the engine's own memory, so leave it
       at 1 on a machine that the timers and router already fill.
   * - ``optimize.rebuilt_net_late``, ``optimize.rebuilt_net_early``
     - 2.0, 0.5
     - Factors on the resistance of a merged net's joined network for late
       and early timing, because the router rebuilds the net. The late
       factor is at least 1 and the early one lies above 0 and at most 1;
       1 and 1 time merged nets as OpenSTA does on the start.
   * - ``route.max_rounds``
     - 2
     - Routed rounds of a pass, 1 or 2.
   * - ``route.closure_sweeps``
     - 3
     - Sweeps of the in-place Vt closure after a route, 1 to 10.

Instance names keep the backslash that OpenDB puts before the brackets of a
bus index (``u_core.g_stage\[0\].u_filter``), and Tcl reads brackets in a
pattern as a set of characters. Use ``*`` in their place in a ``dont_touch``
pattern. ``optimize.forced_edits`` exists for the routed test cases only, and
your configuration must leave it out.

The two values that decide how much is rerouted are the touched-net price
and cap. A Vt change touches no net, while every size change and removal
reroutes the nets on the cell's pins. Keep the price above the gain of an
RVT downsizing, so that only low-Vt cells are resized, and keep the cap at or
below the number of nets touched in the route on which the guard band was
measured. The reasoning is in the specification, section
`Routing cost <spec.rst#routing-cost>`_.

Checking the inputs
-------------------

No ``pwrec`` script is installed, so every command is run as
``python3 -m pwrec COMMAND`` from the top folder of the repository. Run
``check`` on every new or edited configuration:

.. code-block:: text

   python3 -m pwrec check CONFIG

It loads the configuration, matches every Liberty pattern, checks that each
library file belongs to its corner, reads the libraries and reads the
database in OpenROAD. It writes nothing and prints one line when every input
is usable. The first fault it finds is printed with its file and ends the
command with exit code 2, for example:

.. code-block:: text

   pwrec check: .../reduced.toml: optimize: unknown key 'max_iteration'
   pwrec check: .../reduced.toml: needs exactly one corner of role slow, has 2

Given a change list as a second argument, ``check`` reads its header and
edits, and refuses a list made for another database (its SHA-256 differs),
an edit whose fields are inconsistent or an instance that the database
lacks. It then runs every check that a replay makes before it writes
anything (the from-master, the candidate, the clock network, the dont-touch
marks of the database and the SDC, port nets), without routing, and names
the first refused line. On the reduced block this takes about 25 seconds.

Running a pass
--------------

One command runs the whole pass:

.. code-block:: text

   python3 -m pwrec run CONFIG; echo "exit $?"

The pass prints its progress to standard output and copies every line that
it prints, standard error and a final trace included, to ``WORK/pass.log``
as it goes. The log is opened once the inputs have passed their checks, so
a pass refused for bad input (exit code 2) writes none, and it is whole
whatever code the pass ends with. The pass checks the inputs again,
judges the start database (one OpenSTA process for each mode at SS, FF
and TT, six for two modes, as in every judgement), extracts it and loads it into the five processes
of the timer pool, exports the timing,
optimizes, checks the list in OpenSTA, replays and routes it, judges the
result, backs out what fails, and replays and judges the Vt-only list. The
steps are described in the specification, section
`Method <spec.rst#method>`_. The result that is delivered is copied to
``WORK/result.odb`` and ``result.def``.

Two parts of the work are kept for the next pass on the same start database.
The judgement of the start (``base/``) is reused while the database, the SDC,
the libraries and the judge scripts are unchanged, and the route of the empty
change list (``null/``), which gives the routing-violation reference, is
reused while the database is unchanged. The first pass on a new start routes
the empty list itself, which adds one detailed route to its time. You can
route it beforehand, or beside the pass, with
``python3 tools/null_route.py CONFIG --threads N`` as ``make reduced-pass``
does.

``pwrec optimize CONFIG`` runs the export and optimization alone and writes
``changes.txt``, ``changes_vt.txt``, ``reasons.tsv`` and its own record,
``optimize.json``, without routing anything. Note that it overwrites the
change lists of a pass in the same work folder. The
commands are listed in
the specification, section `Commands <spec.rst#commands>`_.

Reading the outputs
-------------------

Every output lies under the work folder.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``base/``, ``start.spef``
     - The judgement of the start database and its parasitics.
   * - ``changes_null.txt``, ``null/``
     - The empty change list and its route, the routing-violation
       reference.
   * - ``changes.txt``
     - The change list of the first routed round, one edit a line (``vt``,
       ``size`` or ``remove``). Format in the specification, section
       `Change list <spec.rst#change-list>`_.
   * - ``changes_round2.txt``
     - The list of the second round, after the back-out, when there is one.
   * - ``changes_vt.txt``
     - The Vt-only list, closed on the start layout.
   * - ``delivered_changes.txt``
     - The one list from the start that rebuilds the delivered result: the
       edits of the first round less the back-out's reverts, with the
       in-place Vt changes composed onto them, or the Vt-only list when
       that is delivered. The pass has matched it against the delivered
       masters and removals. See the specification, section
       `Delivered change list <spec.rst#delivered-change-list>`_.
   * - ``reasons.tsv``
     - One row for every cell that was considered and left short of its
       cheapest candidate, with the move refused and why. Columns in the
       specification, section `Reason record <spec.rst#reason-record>`_.
   * - ``export/``, ``relax/``
     - The timing exported from each timer process, and the lists and
       partial exports of the timer updates during relaxation.
   * - ``timer_check/``, ``timer_check_vt/``, ``timer_sweep/``
     - The lists that the OpenSTA checks applied and reverted
       (``applied.txt``, ``revert_N.txt``), for the routed list and the
       Vt-only list, and the steps of the sweep.
   * - ``electrical_check/``, ``electrical_check_sweep/``,
       ``electrical_check_vt/``
     - The electrical checks of the same lists.
   * - ``cache/``
     - Parsed Liberty files, reused by the next pass.
   * - ``roundN/``
     - Replayed database, DEF, SPEF, ``route.json``, the router's logs and
       ``guard_band.json`` of each routed round. ``judge/`` holds its
       judgement and ``compare/`` its comparison with the start.
   * - ``roundN/compare/bars.tsv``
     - One row per bar and scenario, with the start's figure, the result's,
       ``yes`` or ``no`` and a note. Only the table of the delivered folder
       counts, which is ``DELIVERED/compare/bars.tsv`` with the folder named
       by ``pass.json`` ``delivered`` (``closed/compare/bars.tsv`` when the
       closed result is delivered).
   * - ``roundN/compare/endpoint_changes.tsv``
     - One row for every endpoint and check (``setup`` or ``hold``) that
       passes at the start and fails in the result, or the other way round,
       with both slacks in ps. An endpoint that fails in the result and is
       missing from the start is listed too. ``-`` stands for a missing or
       unconstrained endpoint. The table is empty when no endpoint changed
       sides.
   * - ``vt_only/``
     - The Vt-only list replayed and judged, in the same layout as a round.
   * - ``backoutN/``
     - The back-out after round N: the one-edit lists that it tried in the
       timers (``revert_N.txt``), the timer logs (``timers/``) and, only when
       the round had new electrical violators, ``electrical.tsv``.
   * - ``closure_closed/``
     - The in-place Vt changes after the last route (``vt_N.txt``).
   * - ``closed/``
     - The database that the in-place changes give, with its own
       ``judge/`` and ``compare/``, laid out as a round.
   * - ``closure_closed_round1/``, ``closed_round1/``
     - The same for round 1, when it missed timing bars only and no
       endpoint by more than the measured guard band. Such a miss is closed
       in place before any back-out, and if the closed result holds every
       bar but the leakage cut it is delivered and no second round is
       routed.
   * - ``pass.json``
     - The record of the pass (below).
   * - ``pass.log``
     - Everything that the pass printed, in the order it was printed.
   * - ``timers/``, ``logs/``
     - The logs of the OpenSTA processes (one per scenario) and of
       extraction.

``pass.json`` holds these entries.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Content
   * - ``start``, ``start_sha256``
     - The start database and its SHA-256.
   * - ``edits``
     - Edits by kind in ``changes.txt``, the list of the first round. It
       does not count what was delivered, which lacks the back-out's
       reverts and holds the in-place changes.
   * - ``delivered_changes``
     - The delivered list (``path``), its edits by kind, and the number of
       instances, fill aside, whose masters it gave exactly as the
       delivered database has them.
   * - ``stats``
     - The engine's figures, among them the list before the OpenSTA checks
       (``stats.edits``), what each check reverted, and the touched nets.
   * - ``guard_band_ps``
     - The guard band that the engine used, from the configuration.
   * - ``guard_band_roundN``
     - The slack spread measured on endpoints with no edit in their cone
       after round N, for each corner. The back-out uses it as its target.
       The engine does not take it up, so set ``guard_band_ps`` yourself if
       you want to use it (see the specification, section
       `Guard band <spec.rst#guard-band>`_).
   * - ``touched_net_price_pw``, ``max_touched_nets``
     - The routing-cost settings used.
   * - ``roundN``, ``vt_only``, ``closed``, ``closed_round1``
     - Each result's bar table, as in ``bars.tsv``.
   * - ``reverted_roundN``, ``closure_swaps``, ``closed_round1_swaps``
     - Edits reverted by the back-out, and Vt changes made by in-place
       closure after the last route and after round 1.
   * - ``version``
     - The pwrec version that ran the pass.
   * - ``delivery``
     - The rule, every candidate's failed bars and leakage, the folder
       delivered and why.
   * - ``delivered``, ``met``
     - The folder whose database is ``result.odb``, and whether it meets
       every bar.
   * - ``steps``, ``wall_seconds``
     - Seconds per step, and the whole pass from after the input check.
   * - ``overlap_judgements``
     - Whether the two judgements ran beside other steps. If so, their
       steps overlap others, and the steps add up to more than the whole.

The per-step times let you see where a slow pass spent its time. The budget
of each step at 48,000 cells is in the specification, section
`Pass time and memory <spec.rst#pass-time-and-memory>`_.

Example on the reduced block
----------------------------

The figures in this section come from one pass on a clean clone of commit
``05e3d01``, on the reduced imgpipe block (2,629 standard cells, 500 ps
pixel clock), work folder ``build/pwrec/imgpipe_reduced`` of that clone,
start database SHA-256 ``7d5c01d1...``. Release 1.0 times merged nets
from the driver's waveform and closes a shallow miss in place, so on this
block it now routes once. In CI run 9 (commit ``0430687``) its OpenSTA
check reverted 43 of 433 edits and left no endpoint below its floor, and
round 1 met every bar at 3.279 uW, a cut of 41.3%, and was delivered. The
example below shows the longer course of the older code, which goes
through the back-out.

The configuration is a copy of ``blocks/imgpipe/pwrec/reduced.toml`` placed
in the build folder, with absolute paths for the database, the work folder
and the SDC, and four router threads:

.. code-block:: toml

   name = "imgpipe_reduced"
   database = "/.../build/imgpipe_reduced/rvt/results/asap7/imgpipe_reduced/base/6_final.odb"
   work = "/.../build/pwrec/imgpipe_reduced"
   threads = 4

   [[mode]]
   name = "func"
   sdc = ["/.../blocks/imgpipe/sdc/imgpipe.sdc"]
   vars = { SIGNOFF_MODE = "func", PIX_PERIOD = "500", clock_tree_built = "1" }

The rest (the test mode, the three corners, the dont-use patterns, a guard
band of 7 ps and the optimize settings, 16 iterations with a timer update
every 8) is as in ``reduced.toml``. The block's SDC marks the 22
synchronizer and clock-mux cells dont-touch itself, so ``dont_touch`` stays
empty. The commands were:

.. code-block:: text

   python3 -m pwrec run build/reduced.toml > build/logs/run.out 2>&1
   python3 -m pwrec compare build/reduced.toml \
       build/pwrec/imgpipe_reduced/base/judge build/pwrec/imgpipe_reduced/closed/judge

``run`` took 17.8 minutes with four threads and ended with exit code 0.
The engine's list held 321 Vt changes, 3 size changes and 99 removals. The
OpenSTA timer check reverted 30 of those 423 edits and left 6 endpoints
below their floor, and the sweep that follows added Vt steps only on the
timers, so ``changes.txt`` holds 297 Vt changes, 3 size changes and 99
removals. Of the 297 Vt changes, 73 lower the Vt, to buy slack for
removals and higher Vts elsewhere. These lines of the pass log show the
course of the pass:

.. code-block:: text

   pwrec: timer check: 6 endpoints left below their floor
   pwrec: timer check reverted 30 of 423 edits
   pwrec: change list: 297 vt, 3 size, 99 remove
   pwrec judge: func_SS: setup WNS -11.2977 ps TNS -14.4453 ps, hold WNS 0.0 ps, 0 hold violations
   pwrec: guard band slow: 0.63 ps spread over 96 untouched endpoint checks (was 7.0 ps)
   pwrec: back-out reverted 15 edits
   pwrec judge: func_SS: setup WNS -5.9657 ps TNS -6.3701 ps, hold WNS 0.0 ps, 0 hold violations
   pwrec: in-place closure made 3 Vt changes
   pwrec: delivery: closed meets every bar with 3.277 uW; vt_only meets every bar with 3.727 uW
   pwrec: pass done in 17.8 min, delivered closed, bars met

Round 1 failed setup on 3 endpoints in each SS scenario. The worst,
``u_core.u_fifo.wr_gray\[1\]$_SDFFE_PN0P_/D``, went from +50.4 ps at the
start to -11.3 ps in ``func_SS``, because buffers on its path were removed and
the reroute of their nets moved it far more than the guard band. The
back-out reverted the 15 edits on that path (14 removals and one size
change), and round 2 left 2 endpoints per SS scenario failing by up to
6.0 ps. In-place closure then took three cells on those paths from RVT to
LVT, and the closed result met every bar, so it was delivered. The lines
of ``closed/compare/bars.tsv`` that matter most were:

.. code-block:: text

   bar                                                     scenario  base              result         met  note
   standard-cell leakage at least 15% below base           typical   5582684.060       3276513.614    yes  cut 41.31%
   SRAM leakage unchanged (excluded from the leakage bar)  typical   257799983.956     257799983.956  yes
   standard-cell area no larger                            typical   360.447           354.046        yes
   no passing endpoint fails setup                         func_SS   521 pass          0 fail         yes
   no hold violation                                       func_FF   0                 0              yes
   slew violations no more than base                       func_SS   0                 0              yes
   drivers without parasitics no more than base            func_SS   73                73             yes
   router violations within the no-edit rerun              -         0                 0              yes
   dont-touch nets and cells as in the base                -         0 nets, 22 cells  0 differ       yes

Leakage is in pW and area in um2. The setup WNS and TNS rows give the worst
negative slack, so they read 0 on a block with none. The SRAM row checks
that the leakage of the macros did not change, and it is kept out of the
leakage cut, which counts standard cells only. The row of drivers without
parasitics counts the nets that extraction found open or unrouted, and a
result may not have more of them than the start (73 here, the same in
every scenario). ``compare`` on the two judgements printed the same table,
``every bar met``, and exited with code 0. The Vt-only result met every
bar at 3.727 uW, a cut of 33.24%. Three kinds of row from
``reasons.tsv``, with the long endpoint names shortened, were:

.. code-block:: text

   inst       master               final                refused                 reason  check  endpoint                   mode  corner  slack
   _2130_     AND2x2_ASAP7_75t_SL  AND2x2_ASAP7_75t_L   vt:R                    guard   setup  ...g_mem\[1\].u_ram/addr_in[7]  func  slow    0.44
   _2135_     OR4x1_ASAP7_75t_SL   OR4x1_ASAP7_75t_SL   vt:L                    timing  setup  ...u_store.cur_word\[0\]$_SDFF_PN0_/D  func  slow  -6.06
   place244   BUFx6f_ASAP7_75t_L   BUFx6f_ASAP7_75t_R   size:BUFx5_ASAP7_75t_R  price   -      -                          -     -       -

The first cell was taken from SLVT to LVT, and a further step to RVT would
have left 0.44 ps on a setup endpoint, less than the 7 ps guard band. The
second kept SLVT because LVT would fail a setup endpoint by 6.06 ps. The
third took RVT but was not downsized, because the saving did not pay for
the nets that a size change reroutes. Of the 561 rows, 248 are ``guard``,
133 ``timing``, 57 ``port``, 53 ``clock``, 25 ``reverted`` (the timer
check), 22 ``dont_touch``, 20 ``macro`` and 3 ``price``. From
``pass.json``:

.. code-block:: text

   "edits": {"vt": 297, "size": 3, "remove": 99},
   "guard_band_ps": {"slow": 7.0, "fast": 7.0},
   "guard_band_round1": {"fast": {"spread_ps": 0.32, "p99_ps": 0.32, "endpoints": 96},
                         "slow": {"spread_ps": 0.63, "p99_ps": 0.63, "endpoints": 96}},
   "reverted_round1": 15,
   "closure_swaps": 3,
   "delivery": {"candidates": {
       "closed":  {"met": true, "failed_bars": 0, "failed_safety_bars": 0, "stdcell_leakage_pw": 3276513.6142},
       "vt_only": {"met": true, "failed_bars": 0, "failed_safety_bars": 0, "stdcell_leakage_pw": 3727214.5547}},
     "delivered": "closed"},
   "delivered": "closed",
   "met": true,
   "steps": {"baseline judgement": 21.2, "optimize": 144.6, "null replay": 191.4,
             "replay round 1": 257.5, "back-out": 13.9, "replay round 2": 227.2,
             "vt closure": 15.3, "judge closed": 25.7, "vt-only replay": 25.6},
   "wall_seconds": 1065.4

Only the larger steps are shown. Note that ``edits`` counts
``changes.txt``, while the delivered database lacks the 15 reverted edits
and holds the 3 in-place changes. Both candidates met every bar, so the one
that leaks less was delivered. The routes moved the slack of untouched
endpoints by at most 0.71 ps, far less than the 11 ps that the route took
from the touched FIFO endpoint. The route of the empty list took 3.2 of the
17.8 minutes and will not recur while the start is unchanged.

The pass's figure of 41.31% is taken with OpenSTA's default input
probabilities. The bar is judged on sign-off's figure (next section), which
was 4.960 uW for the CORE cells of the start. Sign-off's leakage of the
delivered database was not measured, so its cut on sign-off's figure is not
known. The delivered database passed sign-off's equiv (6 of 6 items) and
frozen (3 of 3) checks. Sign-off's other checks, electrical among them,
were not run on it.

Judging a result
----------------

The pass's own judgement steers the back-out. It signs nothing off. A result
counts as meeting its bars only when sign-off, run in a fresh process on the
delivered database, agrees, as the specification, section
`Bars <spec.rst#bars>`_, sets out. Your block needs a sign-off
configuration of its own (``signoff/imgpipe_reduced.toml`` is the reduced
block's), whose ``[frozen]`` table names the start database. ``signoff help``
and ``signoff help checks`` describe it. Give every sign-off run its own
``--out`` folder, because a run empties its folder first.

.. code-block:: text

   signoff run signoff/imgpipe_reduced.toml -D ODB=build/pwrec/imgpipe_reduced/result.odb \
       --only electrical --out build/signoff/guide_electrical
   signoff run signoff/imgpipe_reduced.toml -D ODB=build/pwrec/imgpipe_reduced/result.odb \
       --only equiv,frozen --out build/signoff/guide_equiv

On the example only the second was run. Its equiv and frozen checks took
20 s each, and it ended ``SIGNOFF PARTIAL``, which is what a run with
``--only`` gives when every check it ran passed.
A release needs the whole set, on the start database and the result.

The leakage bar is the sum of ``leakage_w`` over the CORE-class instances of
sign-off's ``power/instances.tsv``, never ``leakage_power_mw``, which
includes the SRAMs. Run ``--only power`` on the start and on the result,
each into its own folder, and sum each table by class:

.. code-block:: text

   signoff run signoff/imgpipe_reduced.toml --only power --out build/signoff/guide_power_base
   signoff run signoff/imgpipe_reduced.toml -D ODB=build/pwrec/imgpipe_reduced/result.odb \
       --only power --out build/signoff/guide_power
   python3 tools/signoff_leakage.py build/signoff/guide_power_base/power/instances.tsv \
       build/imgpipe_reduced/rvt/results/asap7/imgpipe_reduced/base/6_final.odb
   signoff_leakage: CORE     2629 instances      4.960 uW
   signoff_leakage: BLOCK       2 instances    257.800 uW
   signoff_leakage: OTHER    6117 instances      0.000 uW

The output above is the start's, from the example, where the power run took
45 s. The run on the result was not made there. ``OTHER`` holds the fill,
tap and other physical-only instances, which carry no leakage.

The reason why sign-off's figure differs from the pass's is given in the
specification, section `Leakage agreement <spec.rst#leakage-agreement>`_.

``compare`` repeats the bar table from two of pwrec's own judgements:

.. code-block:: text

   python3 -m pwrec compare CONFIG BASE_JUDGE RESULT_JUDGE [--route-reference ROUTE_JSON]

``BASE_JUDGE`` and ``RESULT_JUDGE`` are judgement folders holding
``judge.json`` (``WORK/base/judge`` and ``WORK/roundN/judge``, for
example), not sign-off folders. The result's ``route.json`` is looked for
in the judgement folder and in its parent. The routing reference is
``WORK/null/route.json`` of the configuration unless you name another.
``compare`` writes ``compare/bars.tsv`` and ``endpoint_changes.tsv`` inside
``RESULT_JUDGE`` and exits with code 1 when a bar is missed.

The dont-touch row covers the dont-touch marks of the database and the
SDC, and the ``dont_touch`` patterns of ``CONFIG``, matched with Tcl
``string match`` as everywhere else. Both databases are read afresh, and
the objects are listed in ``dont_touch/base.tsv`` and
``dont_touch/result.tsv`` inside ``RESULT_JUDGE``. The pass summary checks
the same cells once more, on the delivered layout against the start DEF:

.. code-block:: text

   python3 tools/pass_summary.py WORK --start-def START_DIR/6_final.def

It prints the delivered list, the step times and the delivered bar table,
then the number of dont-touch instances checked and changed (22 and 0 on
the example). A pass record that names no delivered list, or names one that
is missing, fails the gate.

Replaying a list by hand
------------------------

You can edit a change list (drop the lines you distrust, or take the
Vt-only list) and replay it yourself. Replay, judge and compare it in three
commands:

.. code-block:: text

   python3 -m pwrec replay CONFIG LIST START OUT
   python3 -m pwrec judge CONFIG OUT/result.odb OUT/result.spef OUT/judge
   python3 -m pwrec compare CONFIG WORK/base/judge OUT/judge

``START`` must be the database whose SHA-256 the list's header gives, and
``OUT`` must be a new folder outside the start's. Replay refuses a list that
does not fit the start, such as an edit on a clock or dont-touch cell or a
from-master that differs, names the line, writes nothing and exits with
code 2. ``check`` with the list as its second argument finds the same
refusals without routing. On the example, a copy of ``changes_vt.txt``
with a wrong from-master gave:

.. code-block:: text

   pwrec replay: build/cfgtest/badfrom.txt:4: instance _2126_ has master INVx1_ASAP7_75t_L, not INVx1_ASAP7_75t_SL

Keep the judgement in ``OUT/judge`` so that ``compare`` finds ``route.json``
one folder up. On the example, ``changes_vt.txt`` was replayed by hand
into ``build/hand_vt``. The replay took 11.9 s (``261 Vt changes, every
wire kept``), the judgement 14.4 s, and ``compare`` met every bar with the
same standard-cell leakage as the pass's Vt-only result:

.. code-block:: text

   standard-cell leakage at least 15% below base           typical   5582684.060       3727214.555    yes  cut 33.24%
   router violations within the no-edit rerun              -         0                 -              yes  no wire changed since the start

``judge`` judges no bar, so it exits with code 0 once every scenario has
been timed, even when the slack is negative, and leaves the bars to
``compare``. It exits with code 2, and writes nothing, when the database or
the parasitics are missing, the configuration is bad or ``OUT`` is the
folder of the database, and with code 3 when a timer fails.
``python3 -m pwrec.judge`` runs the same command.

To rebuild the delivered result from the start, replay
``delivered_changes.txt`` and check the rebuilt database against the
delivered one:

.. code-block:: text

   python3 -m pwrec replay CONFIG WORK/delivered_changes.txt START OUT
   python3 tools/compare_masters.py WORK/result.odb OUT/result.odb --start START

``compare_masters`` reads each database in its own OpenROAD process and
prints, for each, its instances, its fill and decap cells, and how many of
the start's instances it has removed or given another master. It names
every instance that one side lacks or that has another master on each side,
and exits with code 1 if there is any, 0 if there is none and 2 if a
database cannot be read. Fill and decap cells are counted by master and not
matched, because every routed replay places them afresh. The replay routes
the touched nets again, and the router may lay them differently from the
delivered route, so judge and compare ``OUT`` as above before you rely on
the rebuilt result.

On the review case that is closed in place (run record Routed review cases
on imgpipe_reduced, section Delivered lists, commit ``52e6dcd``), the
delivered list of 418 edits held three that the closure had composed onto
the first list. Its replay took 7.3 minutes, every net was routed as in the
delivered result, the judgement met every bar at the delivered leakage, and
``compare_masters`` printed:

.. code-block:: text

   compare_masters: first .../closure/result.odb: 3627 instances, 5053 fill and decap, 94 removed and 324 with another master than the start
   compare_masters: second .../closure_rebuild/result.odb: 3627 instances, 5053 fill and decap, 94 removed and 324 with another master than the start
   compare_masters: fill counts differ for DECAPx2_ASAP7_75t_L, DECAPx2_ASAP7_75t_R, DECAPx4_ASAP7_75t_L, DECAPx4_ASAP7_75t_R, FILLERxp5_ASAP7_75t_L, FILLERxp5_ASAP7_75t_R (not matched)
   compare_masters: every instance has the same master in both, fill aside

When a bar is missed or a pass stops
------------------------------------

Every command ends with one of four exit codes.

==== ========================================================================
Code What to do
==== ========================================================================
0    Every bar that the pass judges is met. Judge the result with sign-off.
1    A bar is missed. A result is still delivered, with ``pass.json`` and the
     reasons. Read the delivered folder's ``bars.tsv``.
2    Bad input. Nothing was written. Fix the file that the message names.
3    A step failed (a timer or router crash, a time-out, a file that does
     not parse). A trace ends the output. Nothing is delivered, but the work
     folder keeps what was written and the start database is unchanged.
==== ========================================================================

After exit code 3, read the log of the step that failed. The step is the
last ``pwrec: step`` line of ``WORK/pass.log``, and its log is one of
``timers/SCENARIO.log``, ``roundN/replay.log``,
``roundN/detailed_route.log`` or ``roundN/judge/judge_SCENARIO.log``. Once
the cause is fixed, run the pass again. The judged start and the empty
list's route are reused.

The pass log may show ``timer check: N endpoints left below their floor``
before the first route. That is not an error, and the pass goes on with
those edits. It relies on the routed judgement and the back-out to find and
revert what really fails (6 endpoints were left on the example, and the
delivered result met every bar).

After exit code 1, look first at which bars are missed in the delivered
folder (``pass.json`` ``delivered``) and whether any is a safety bar, that
is, any bar but the leakage cut. The pass has already tried three things by
then. Between routed rounds the back-out reverted the edits behind each
failing endpoint and each new electrical violator (``backoutN/``,
``reverted_roundN``). After the last route, in-place closure tried Vt
changes alone on the failing paths (``closure_swaps``, ``closed/``). Then the
Vt-only list, which moves no wire, was replayed and judged, and the delivery
rule chose between it and the routed result. The rule in
``pass.json`` ``delivery`` prefers any result that holds every safety bar,
and among those the one with the lowest standard-cell leakage.

* If only the leakage cut is missed, the result is safe to keep. Judge the
  cut on sign-off's figure before deciding, because the two differ (see
  the specification, section `Leakage agreement <spec.rst#leakage-agreement>`_).
* If a safety bar is missed in the delivered result, do not sign it off.
  ``endpoint_changes.tsv`` names the endpoints that newly fail setup or
  hold, and
  ``backoutN/electrical.tsv``, written only when there were any, the new
  electrical violators. Replay
  ``changes_vt.txt`` by hand, or a copy of ``delivered_changes.txt`` from
  which you have removed the edits on the failing paths, and judge it as
  above.
* If routing moved untouched endpoints more than the guard band, the
  ``guard_band_roundN`` spread shows it. Raise ``guard_band_ps``, or lower
  ``max_touched_nets`` or raise ``touched_net_price_pw`` so that fewer nets
  are rerouted, and run the pass again. Note that the guard band covers
  untouched endpoints only. A routed round can move a touched endpoint far
  more, where a buffer tree was removed or nets were merged (61.7 ps, from
  +50.4 to -11.3 ps, on the example), and the back-out handles those, not
  the guard band.
* If a routed round of an earlier pass missed by a few setup endpoints,
  you can close that round in place without a new pass:

  .. code-block:: text

     python3 tools/close_round.py CONFIG WORK/round2 WORK/base/judge WORK/null/route.json --out OUT

  It runs the same in-place closure as a pass, keeps the dont-touch cells
  that the round's judgement lists, judges the closed database afresh and
  prints the bars. Exit code 0 means every bar is met. The closed
  database is ``OUT/closed/result.odb``, and its Vt changes are listed in
  ``OUT/closed/swaps.tsv``.
* If a routed round failed on merged nets (sinks of a removed buffer's
  nets far slower than before the route), raise
  ``optimize.rebuilt_net_late`` so that the engine keeps fewer removals on
  long merged nets.
* To keep particular cells out of the pass, add their instance patterns to
  ``dont_touch``.

A result closed in place (``closed/``) is written straight from the timer,
and the closure's swaps are one-edit lists against the round's database
(``closure_closed/vt_N.txt``). The list from the start that gives it is
``delivered_changes.txt``, as for every delivered result.

Limits and known issues
-----------------------

The open issues of the current release, with their reasons, are listed in
the README under Known issues. Read them before you trust a figure. The ones
that matter most when you run a pass are the inaccuracy of the engine's delta
timer, which the OpenSTA check covers at a cost in leakage, the guard band,
whose measured spread the engine does not take up, and the sweep steps that
the reduced block does not keep.

The following points of the specification are not yet what the tool does.

* ``compare`` takes pwrec's own judgement folders and reads their figures.
  It does not time the databases again and does not check its leakage sum
  against sign-off's.
* The time of the empty list's route counts in ``wall_seconds`` when the
  pass has to make it.
