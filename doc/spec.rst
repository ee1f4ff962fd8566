pwrec specification
===================

pwrec recovers standard-cell leakage on a routed and extracted ASAP7 block.
It chooses a threshold voltage and a size for every cell together, removes
buffers whose margin the routed timing no longer needs, and writes each edit
to a change list. The change list replays on a fresh copy of the starting
database, the router finishes the touched nets, and the result is judged on
fresh extraction. The engine is Python. A Tcl layer runs inside OpenROAD,
whose OpenSTA is the timer, and exports the design and applies edits.

Terms
-----

========== ==============================================================
Term       Meaning
========== ==============================================================
start      The routed database that a pass begins from. It is never written.
baseline   The stock flow's routed result that the bars are measured against.
           For a first pass the start is the baseline.
scenario   One mode (SDC) with one corner loaded in one timer process.
flavor     A threshold voltage: R (RVT), L (LVT) or SL (SLVT), from the
           suffix of the ASAP7 cell name (``_ASAP7_75t_R``).
family     Cells of one logic function and pin list, across sizes and flavors.
candidate  A (flavor, size) pair of the family that is not dont-use and is
           no wider than the starting cell.
guard band Slack, in ps, that every accepted move must leave on each
           endpoint it changes, per corner.
========== ==============================================================

Commands
--------

You run pwrec as ``pwrec COMMAND ARGUMENTS``. ``replay``, ``judge`` and ``compare``
need the libraries, constraints and dont-touch patterns of the block, so
they take its configuration too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Command
     - Reads
     - Writes
   * - ``pwrec check CONFIG [CHANGES]``
     - The configuration, every file it names, the start database, and the
       change list if one is given.
     - Nothing. A report of what was checked goes to standard output.
   * - ``pwrec run CONFIG``
     - As ``check``.
     - The whole work folder, from one pass: export, optimize, apply, judge
       and back out, ``delivered_changes.txt``, the one list from the start
       that rebuilds the delivered result, and ``pass.log``, a copy of the
       pass's standard output and standard error.
   * - ``pwrec optimize CONFIG``
     - As ``check``.
     - ``export/``, ``start.spef``, ``changes.txt``, ``changes_vt.txt``,
       ``reasons.tsv`` and ``optimize.json``. No database.
   * - ``pwrec replay CONFIG CHANGES START OUT``
     - The configuration, a change list and the start database that it
       names.
     - ``OUT/result.odb``, ``result.def``, ``result.spef`` and
       ``route.json``.
   * - ``pwrec judge CONFIG ODB SPEF OUT``
     - The configuration, a routed database and its parasitics.
     - ``OUT/judge.json``, ``endpoints_SCENARIO.tsv`` for each timed
       scenario, and the settings and log of each timer under ``OUT``.
       ``OUT`` must not be the folder of the database.
   * - ``pwrec compare CONFIG BASE RESULT``
     - Two judged result folders.
     - ``RESULT/compare/bars.tsv`` and ``endpoint_changes.tsv``, and a
       summary on standard output.

Every command ends with one of four exit codes.

==== ===================================================================
Code Meaning
==== ===================================================================
0    Success. For ``run``, every bar that the pass judges is met, and for
     ``compare`` every bar. ``judge`` judges no bar, so it ends with 0
     once every scenario has been timed, whatever the slack.
1    A bar is missed. ``run`` still writes its result, ``pass.json`` and
     the reasons.
2    Bad input or configuration. Nothing has been written.
3    A step failed or could not run (a timer or router crash, a time-out,
     a missing report section, a line that does not parse). No result is
     delivered.
==== ===================================================================

``run`` opens ``pass.log`` once its inputs have passed their checks and
writes each line to it as the line is printed, so the file is whole
whichever code the pass ends with.

``replay`` copies the start database into ``OUT``, applies the edits, places
the resized cells with every other cell locked, restores fill, reconnects
the supplies and routes the touched nets incrementally. ``OUT`` must not be
the folder of the start database.

A judged result folder holds a routed database (``result.odb``) and a
copy of the output of a sign-off run on it (``signoff/``, with
``report.json``, ``power/instances.tsv`` and ``parasitics/CORNER.spef``).
A round folder of a pass becomes one once sign-off has been run on its
database. ``compare`` reads both folders and times both databases in fresh
OpenSTA sessions, one for each mode and corner, with each folder's own
parasitics. It writes one row per bar to ``bars.tsv``, and one row to
``endpoint_changes.tsv`` for every endpoint and check (setup or hold) that
passes in one folder and fails in the other, or that fails in the result
and is missing from the base. A bar that cannot be judged is written as
``not judged`` and counts as missed.

``endpoint_changes.tsv`` has the columns ``scenario``, ``check``
(``setup`` or ``hold``), ``pin``, ``base_slack`` and ``result_slack``, with
slack in ps to three decimals and ``-`` where the endpoint is missing or
unconstrained on that side. Rows are sorted by scenario, check and pin. An
endpoint fails a check when its slack is below zero. An endpoint that
passes in the base and is missing from the result counts as failing
there, in this table and in the bar on passing endpoints.

Method
------

A pass starts from the routed start database and ends with a routed result
that is judged on fresh extraction. It runs in seven steps.

1. Export. The start database is extracted with the platform's RC rules.
   Four timer processes (``func_slow``, ``func_fast``, ``test_slow`` and
   ``test_fast``) and one typical process then run side by side, each with
   one corner loaded and one mode's SDC read, and write the export files.
   Loading one corner in each process matches sign-off, and keeps the
   generated-clock latencies of one corner out of another.
2. Relaxation. The engine picks a flavor and a size for every editable cell
   by Lagrangian relaxation, as set out in the reference slides on
   simultaneous gate sizing and Vth assignment using Lagrangian relaxation
   and delay sensitivities. Each iteration visits the cells in topological
   order and gives each the candidate of lowest local cost. Between timer
   updates the engine times the block itself by delta timing. The exported
   arrivals and required times are its base, and delay changes from the
   Liberty tables are propagated through the graph. Every
   ``optimize.timer_update_every`` iterations the choices are sent to the
   timer processes, which update and re-export the changed cones. Section
   Multiplier update sets out how the multipliers move between iterations.
3. Buffer removal. Eligible buffers are tried in order of leakage gain.
   Each removal is timed with the extracted RC networks of its input and
   output nets joined at the buffer's pins, because the merged net keeps
   both wires after routing. A removal is kept only if every scenario keeps
   setup, hold, slew, capacitance and fanout within the guard band. It stays
   provisional until fresh extraction. A net that a removal has merged is
   timed from then on with its joined network, so a further removal on it,
   such as the next buffer of a chain of hold buffers, joins its networks
   onto that one. A pin on a merged net is held to 0.75 of its slew and
   capacitance limit, the tighter of its own start net's and the merged
   net's, because the router rebuilds the merged net. On the first
   full-size route the sinks of merged nets came out up to 1.32 times the
   slew that the engine had predicted for them.

   The router lays the merged net out afresh as one tree over all its
   pins, and that tree's path from the driver to a far sink is often
   longer than the joined network's. Late timing of a merged net
   therefore multiplies every resistance of the joined network by
   ``optimize.rebuilt_net_late`` and early timing by
   ``optimize.rebuilt_net_early``; the wire capacitance is kept. The
   driver's waveform, each sink's wire delay and slew, and the effective
   load all come from the scaled network. The OpenSTA checks before the
   route give merged nets the same allowance: the slow-corner timers read
   the joined networks with the late factor, the fast-corner timers with
   the early one. The defaults, 2.0 and 0.5, are near the 95th and 5th
   percentiles (1.90 and 0.47) of the ratio of routed to
   joined Elmore delay over the 3,702 sinks of the 640 nets merged in the
   release run's first route whose joined Elmore delay is above 0.05 ps
   (95th percentile 1.6 to 2.0 in each fanout class). The correlation
   against OpenSTA on the start, which times a merged net on its joined
   network, takes both factors as 1.
4. Recovery and sweep. Violations left by the relaxation are repaired by
   reverting edits on the violating paths and on the side loads of their
   nets, cheapest in leakage per picosecond first. A greedy sweep then
   spends the slack that is left. Both keep a slack ledger per endpoint.
   Every accepted move is charged to each endpoint whose setup or hold it
   changes, and a move that would take any of them below the guard band is
   refused. Two moves can therefore never spend the same slack. The list
   is then applied in the timers on the start extraction, with the joined
   networks of merged nets, and OpenSTA lists the slew, capacitance and
   fanout violators of every scenario after the timer check, after the
   sweep and for the Vt-only list. Every net with a violator that the start
   does not have loses the edits on its driver and loads.
5. Physical apply. The change list is replayed on a fresh copy of the start
   database, and the touched nets are routed as ``pwrec replay`` does.
6. Judge and back out. The result is extracted afresh and timed in fresh
   processes. For every endpoint that breaks a bar, the edits on its path
   cells and on every sink of its path's nets are ranked by their estimated
   share of the damage and reverted one at a time in the timers, on the new
   extraction, until the endpoint passes. Every net with a slew,
   capacitance or fanout violator that the base does not have loses the
   edits on its driver and its loads, removed buffers included. A net with
   no edit is traced back through its driver's input nets, up to three
   levels. The reverts of a round go into
   one replay and route, and a pass has at most ``route.max_rounds`` routed
   rounds (two at most).
7. In-place closure. After the last route, whatever still fails is closed
   by Vt changes only, on edited and unedited cells of the failing paths
   alike. A Vt change keeps the footprint and the pin shapes and moves no
   wire, so the timers on the current extraction predict sign-off for it.
   A failure with no edit in its cone comes from a rerouted neighbour and is
   closed the same way. A round that misses timing bars only, with every
   failing endpoint no further below its bar than the round's measured
   guard band at its corner, is closed in place first. Such a miss is the
   route's own spread on a path that the engine left near its floor. If
   the closed result meets every bar but the leakage cut, it is delivered
   and the pass routes no further round. A deeper miss, or any other
   failed bar, goes to the back-out, because it points at an edit that the
   engine misjudged.

   The closure walks each failing endpoint's path and steps one cell at a
   time one Vt lower for setup or higher for hold, until the endpoint
   reaches zero slack (for setup, its start slack where that is lower). A
   swap is kept only if its endpoint gains and every endpoint below zero
   slack after it, in either check and any scenario, was below zero
   before and has lost no slack. A faster cell loads its driver more, so a
   swap that helps one path can slow a neighbour. Without that condition
   the release run's closure took three passing endpoints to -0.39 ps.
   After each sweep the timers list
   what still fails, and the next sweep works on that list, up to
   ``route.closure_sweeps`` sweeps or until a sweep keeps no swap.

   Whichever result is delivered, its edits, less the back-out's reverts and
   with the closure's Vt changes composed onto them, are written as one
   list from the start (section Delivered change list).

The timers of a pass time the slow and fast corners only, and the typical
process gives leakage. Setup and hold at the typical corner are judged by
sign-off alone.

Vt-only change list
~~~~~~~~~~~~~~~~~~~

A failing path can already be at the end of the Vt range, with every cell
SLVT for setup or RVT for hold, so that in-place closure has no legal move.
To cover that case, ``optimize`` also writes ``changes_vt.txt``, a change
list of ``vt`` edits only, closed on the start layout and its extraction.
It moves no wire, so its timing on the start extraction is final. If the
routed result cannot be closed, the pass replays ``changes_vt.txt`` on the
start database and judges it the same way in every pass. The routed result
and the Vt-only list are then weighed on their safety bars, which are every
bar but the leakage cut. Of those that meet every safety bar, the one with
the lower standard-cell leakage at the typical corner is delivered, the
routed result on a tie, whether or not it reaches the cut. A result that
breaks a safety bar is delivered only if both do, and then the one with
fewer failed bars, the routed result on a tie. ``pass.json`` records the rule, both results'
figures and the choice under ``delivery``. Reverting a Vt edit moves no
wire either, and reverting all of them gives back the start, so the
fallback can always be closed to a result that keeps the start's timing.

Edit policy
~~~~~~~~~~~

The following cells are never edited, by any kind of edit:

* cells on the clock network (driving or driven by a clock net),
* macros, and cells whose LEF class is not exactly ``CORE`` (tap, fill,
  decap and tie cells),
* dont-touch cells, from the database flags, the SDC and the ``dont_touch``
  patterns of the configuration,
* cells with a pin on a dont-touch net,
* fixed cells (placement status FIRM, LOCKED or COVER),
* buffers whose input or output net reaches a top-level port, since sign-off
  wants a buffer at every switching port.

A master is a macro when the inputs say so, and never because of its name.
Either its LEF class, as the database gives it, is ``BLOCK``, ``PAD`` or
``RING`` (with any subclass, such as ``PAD INOUT``), or its Liberty cell
has a ``memory`` group or ``is_macro_cell : true``. A file listed under
``macro_liberty`` is loaded at every corner but makes no cell a macro.
``check`` reads the LEF class, site and height of every master in the
database, instantiated or not, since any of them can be offered as a
candidate. It stops with exit code 2, naming the master and both
statements, when LEF and Liberty disagree in one of two ways:

* a Liberty cell with a ``memory`` group or ``is_macro_cell`` on a master
  whose LEF class is not a macro class, such as ``CORE``,
* a ``BLOCK`` master with a standard-cell footprint whose Liberty cell is
  an ordinary standard cell. The footprint is a standard cell's when the
  master names a site of class ``CORE``, or has no site and the height of
  the block's row site. The Liberty cell is an ordinary one when every
  output has a function and it has no ``memory`` group, ``is_macro_cell``
  or ``interface_timing``.

A ``BLOCK`` master of any other footprint, and one whose Liberty cell is not
an ordinary standard cell (an analog block with no output function, for
example), is a macro by its class alone. Every macro is kept out of the
standard cells' families, so it is never offered as a candidate.

No candidate is wider than the starting cell, so standard-cell area cannot
grow and a resized cell always fits where it stands. Candidates that match
a ``dont_use`` pattern are left out. A buffer on a macro pin is never
removed. Removals are applied one instance at a time and never through a
list-driven buffer removal command, because OpenROAD's ``remove_buffers``
with an empty list strips every buffer in the block, the clock tree
included.

A net is dont-touch when its database flag is set, in the start database
or by ``set_dont_touch`` on the net in the SDC of a mode. A dont-touch cell
does not make its nets dont-touch. The router moves untouched neighbours
and clock trunks in an ECO route. It ignores the dont-touch flag, and wires
of type FIXED stall it, so the replay holds every dont-touch net out of the
route itself. Just before detailed routing it copies the net's wire
into special wires, marks the net special and sets its wire and route
guides aside. The router then takes the net's shapes as fixed and routes
its neighbours around them. After the route the special wires are removed
and the wire and guides restored, and the replay fails unless every held
net has exactly the shapes it had in the start database. The pins of a
held net lose their stored access points, which the router computes again
when it next runs. ``route.json`` gives the number of held nets as
``held_nets``. ``compare`` reads both databases afresh in OpenROAD, with the
constraints of every mode that the judgement used, and lists the driver and
sink pins and the routed shapes of every dont-touch net and the master and
place of every dont-touch cell in ``dont_touch/base.tsv`` and
``dont_touch/result.tsv`` under the result. Its dont-touch cells are those
of the database flags, the SDC and the ``dont_touch`` patterns of the
configuration, so ``compare`` needs the configuration. The dont-touch bar fails if any
of them differs, or if an object is dont-touch on one side only. Note that
the imgpipe SDC makes only cells dont-touch (the synchronizers and the
clock mux), so imgpipe has no dont-touch net unless one is added.

Cost function
~~~~~~~~~~~~~

Each relaxation iteration minimizes

.. math::

   \text{leakage} + \sum_{a} \lambda_a\, d_a^{\text{slow}}
                  - \sum_{a} \mu_a\, d_a^{\text{fast}}

over the arcs ``a`` of both modes, where leakage is the state-averaged TT
leakage that OpenSTA computes, :math:`\lambda_a \ge 0` weighs the setup
criticality of arc ``a`` at the slow corner and :math:`\mu_a \ge 0` its hold
criticality at the fast corner. The multipliers rise on arcs of endpoints
below the guard band and decay elsewhere. The local cost of a candidate
takes in the cell's own arcs, the change in its fan-in drivers' delay
through its input capacitance, and the effect of its output slew downstream
through back-propagated delay sensitivities.

The hold term carries a minus sign because hold is a minimum-delay
constraint. A rising :math:`\mu_a` must reward a slower arc. With a plus
sign, a hold cell that misses by 2 ps would be pushed toward SLVT as its
multiplier grew, and hold would get worse.

Multiplier update
~~~~~~~~~~~~~~~~~

The multipliers are kept per endpoint and scenario, for setup at the slow
corner and hold at the fast corner, in price units. A price unit is the
median, over a sample of movable cells, of the typical leakage that one step
down saves per ps of slow-corner delay that it costs. With ``g`` the guard
band of the corner and the window ``w = 3g``, an endpoint starts at one unit
at its floor, falling to zero at ``w`` above it. After iteration ``k``
(from 1) its multiplier moves by ``unit / (w √k)`` per ps of shortfall,
where the shortfall is its floor plus ``w/4`` less its slack, clipped to
``±w``. A multiplier never falls below zero, and one iteration moves it by
at most ``unit / √k``. Without the clip, the first iteration's choices,
which can leave a path hundreds of ps below its floor, priced an endpoint
at many units at once.

Each iteration distributes the endpoint multipliers onto the arcs, from the
endpoints back toward the launching registers. The flow of an output pin is
the sum over its net's sinks, and it is shared among the arcs into the pin
in proportion to ``exp(-gap / 5 ps)``, where the gap is how far an arc's
arrival lies below the pin's worst. A register's clock-to-output arcs take
the flow of its outputs, and the flow ends there, so a launching register
is priced like any other cell of its path. The arc weights and slew
sensitivities that price iteration ``k`` are the mean of the ``k``
distributions so far. Each distribution conserves flow at every cell, so
the mean does too.

The mean is what makes the relaxation settle. A single distribution gives an
endpoint's flow to its worst path of the moment. The cells of the path that
was worst before then lose their weight, fall back to low leakage and make
that path the worst again, so the choices swing between two states. A
launching register with no weight goes to its lowest-leakage flavor, and
the endpoints it launches stay below their floors while their multipliers
rise without end. ``runs/relax_convergence.md`` shows both on the reduced
block and on imgpipe.

The relaxation stops after ``optimize.max_iterations`` iterations, or
earlier once an iteration changes no cell while no account is below its
floor. The default of 24 comes from the imgpipe curve. By the seventeenth
iteration the cells that change have fallen to about 0.5% of the movable
ones, and 40 iterations lowered the engine's leakage after the sweep by
only 2.9% more than 24, for 10 more minutes.

Relaxation record
~~~~~~~~~~~~~~~~~

Every ``optimize`` and ``run`` writes ``relax/iterations.tsv`` in the work
folder, one row per relaxation iteration, so that you can see whether the
relaxation has settled. Slacks are the engine's own, after the iteration's
choices and before any timer update that follows it. The multiplier columns
describe the multipliers that priced the iteration, in price units (the
leakage that one step down saves per ps of delay that it costs a typical
movable cell). A change column is the sum of the absolute changes since the
previous iteration divided by the sum of the values, and reads ``-`` in the
first row.

================================== ============================================
Column                             Meaning
================================== ============================================
``iteration``                      Iteration number, from 1.
``swaps``                          Cells whose master the iteration changed.
``vt_changes``, ``size_changes``   Of those, Vt changes and changes of size.
``returned``                       Of those, cells that went back to the master
                                   they had before the previous iteration.
``below_floor``                    Ledger accounts below their floor.
``leakage_pw``                     Engine TT leakage, macros included.
``cell_leakage_pw``                The same, standard cells only.
``worst_setup_ps``                 Worst setup slack at the slow corner.
``worst_hold_ps``                  Worst hold slack at the fast corner.
``SCENARIO_setup_wns_ps``,         Worst and total negative setup slack of each
``SCENARIO_setup_tns_ps``          slow scenario.
``SCENARIO_hold_wns_ps``,          Worst and total negative hold slack of each
``SCENARIO_hold_tns_ps``           fast scenario.
``setup_priced``, ``setup_sum``,   Setup multipliers above zero, their sum and
``setup_max``                      the largest.
``hold_priced``, ``hold_sum``,     The same for the hold multipliers.
``hold_max``
``multiplier_change``              Change of the endpoint multipliers.
``weight_change``                  Change of the arc weights that priced the
                                   cells.
``seconds``                        Time of the iteration.
``timer_update``                   1 if a timer update followed the iteration.
``rebased_below_floor``,           Accounts below their floor and worst setup
``rebased_worst_setup_ps``         slack on OpenSTA's timing after that update.
================================== ============================================

Routing cost
~~~~~~~~~~~~

A Vt change needs no routing, but a size change or a removal touches every
net on the cell's pins, and every touched net is rerouted. The engine
therefore tries Vt first. A size change or a removal is accepted only if it
saves at least ``optimize.touched_net_price_pw`` for each net it touches,
and the number of touched nets in a pass is capped at
``optimize.max_touched_nets``. Halving an RVT INVx2 saves about 49 pW,
while an SLVT-to-LVT swap of the same cell saves about 9 nW and touches
nothing. Set the price above the gain of an RVT downsizing and well below
that of an LVT one, so that only low-Vt cells are resized. Keep the cap at or below the number of
nets touched in the route on which the guard band was measured, because the
slack shift of rerouted neighbours grows with the number of rerouted nets.
Both values are recorded in ``pass.json``.

Bars
----

The bars are measured on the whole block against the baseline, which is the
stock flow's routed result. They are judged by sign-off (``signoff run``)
and by ``pwrec compare``, each in fresh processes, on a result that has
been extracted afresh. Only that judgement counts. The pass's own
judgement steers the back-out but signs nothing off.

======================================= ===============================================================
Bar                                     How it is measured
======================================= ===============================================================
Standard-cell leakage at TT at least    Sum of the leakage of every instance whose LEF class is exactly
15% below the baseline                  ``CORE``, from sign-off's ``power/instances.tsv`` at the
                                        typical corner. Fill, decap, tap, tie and SRAM instances are
                                        excluded. ``compare`` repeats the sum from per-instance
                                        ``report_power`` in a fresh OpenSTA session and fails the bar
                                        if the two sums disagree by more than the leakage agreement.
Setup WNS and TNS no worse in any mode  WNS from sign-off's slack check (items ``setup/MODE/CORNER``).
and corner                              TNS summed over all endpoints by ``compare`` in a fresh OpenSTA
                                        session for each mode and corner.
No endpoint that passed setup in the    ``compare``, endpoint by endpoint, in fresh OpenSTA sessions
baseline fails                          for each mode and corner. An endpoint is matched by its pin
                                        name, and one that the result lacks counts as failing.
Zero hold violations in every mode and  Sign-off's slack check (items ``hold/MODE/CORNER`` and
corner                                  ``output_hold/MODE/CORNER``), and ``compare``.
Slew, capacitance and fanout            Number of items of sign-off's electrical check, per kind, no
violations no more than the baseline's  more than the baseline's.
Routing violations no more than a       Sign-off's routing check (``router_violations``, opens and
rerun with an empty change list         shorts) on the result, against the same check on the baseline
                                        replayed with an empty change list through the same ECO route.
                                        The reference run is made once per baseline.
Standard-cell area no larger            Sign-off's ``cell_area_um2``.
Legal placement                         Sign-off's placement check.
No new DRC marker                       Sign-off's DRC deck. Every marker of the result must match a
                                        marker of the baseline by rule and place.
Logic equal                             Sign-off's ``equiv`` against the synthesized netlist, and its
                                        ``frozen`` check against the start database with ``logic``,
                                        ``ports``, ``clock_tree``, ``pins`` and ``outline`` kept.
Dont-touch objects unchanged            ``compare``: every dont-touch instance keeps its master and
                                        place, and every dont-touch net its connections and wires.
Under one hour per pass at 48,000       Wall time of ``pwrec run`` from ``pass.json``.
cells
======================================= ===============================================================

The timers of a pass and sign-off both apply the block's 5% early and late
derates on cells and nets, and a 10% derate on the SRAMs, whose abstract
carries one Liberty view for all corners.

SRAM leakage
~~~~~~~~~~~~

The fakeram7_256x32 Liberty gives ``cell_leakage_power`` 128.9 uW for each
macro. That leakage is reported beside the bar and is excluded from it,
because no edit changes it. Note that sign-off's ``leakage_power_mw``
includes the SRAMs. With twelve line buffers they leak 12 x 128.9 uW =
1.547 mW, while the standard cells of a 48,000-cell block leak a few hundred
microwatts or less. A 15% cut of standard-cell leakage therefore shows as a
much smaller cut of the total.

=================== ============= ================ ==================
Standard cells (uW) Total (uW)    15% cut (uW)     Cut of the total
=================== ============= ================ ==================
100                 1,647         15               0.9%
200                 1,747         30               1.7%
400                 1,947         60               3.1%
=================== ============= ================ ==================

Never judge the leakage bar on ``leakage_power_mw``.

Leakage agreement
~~~~~~~~~~~~~~~~~

The library's leakage of a cell agrees with OpenSTA's per-instance power
analysis to 2e-6 of its value, for all 607 typical-corner standard cells of
the three flavors and the SRAM, each instantiated once with its inputs at
the default probability of 0.5 (measured in OpenROAD 26Q2 with
``sta::instance_power``). Within a design the input probabilities differ,
so the engine takes each cell's starting leakage from ``cells.tsv`` and the
library figures only to rank candidates. The bar itself is always taken from
OpenSTA.

The leakage bar's figure is the sum of ``leakage_w`` over the CORE-class
instances of sign-off's ``power/instances.tsv``, which is 64.24 uW on the
baseline (run record imgpipe pass 1, section Redelivery and sign-off).
Sign-off's power step first annotates the activity and duty of every pin
from a simulation of the bench's workload on the final netlist, and then
calls ``sta::instance_power`` at the typical corner. The pass's own
judgement calls the same function at the same corner with no annotation, so
OpenSTA propagates its default input probability of 0.5 and gives 78.53 uW
on the same database. The two differ because ASAP7 leakage depends on the
input state. Each cell's Liberty gives one leakage for each state (a
NAND2x1_ASAP7_75t_R leaks 54 pW with both inputs low and 101 to 109 pW in
the other three states), and OpenSTA weights each state by its probability.
The workload's probabilities favour the cheaper states. In one OpenROAD 26Q2
session on the baseline database with the typical libraries, the CORE sum
was 78.54 uW at default activity and 64.23 uW after the session read
sign-off's activity file, so the annotation alone accounts for the
difference. Judge the bar on sign-off's figure, and use the pass's figure
only to follow a pass.

Guard band
----------

Every move that the engine accepts must leave each endpoint it changes at
least the guard band of slack at each corner. The guard band covers the
slack change that the ECO route causes and that the timers, working on the
start extraction, cannot see. A rerouted net changes its own wire and the
coupling of its neighbours, so an endpoint can move even when nothing in its
cone is edited.

The guard band starts at 7 ps at both corners. That is the slack shift seen
after an ECO route of 40 hold buffers on an ASAP7 block, in which the
touched nets' wires were destroyed and routed again and slack stayed within
7 ps. A route of many more nets can move slack further, so the starting
value is replaced after the first full-size route. The new value for each
corner is the largest slack change, in either direction, of any endpoint
with no edit in its cone between the start extraction and the fresh one.
After each routed round the pass measures that spread on the endpoints
that no edit reaches (``pwrec/guard.py``: the search runs forward from every
net of an edited cell) and records it, per corner role, in the round's
``guard_band.json`` and under ``guard_band_roundN`` in ``pass.json``. The
back-out takes each failing endpoint back to that spread, or to its start
slack where that is lower, so that the next round's route does not fail it
again. The optimizer of the next pass reads the guard band from the
configuration, which is updated by hand from the recorded figure.

An empty change list touches no net, so a guard band measured on its rerun
would be near zero. Never measure the guard band that way.

Timer correlation
-----------------

The engine times its own moves between timer updates, so its setup and hold
slack must agree with OpenSTA's on the same parasitics. You measure the
agreement with ``pwrec correlate CONFIG [CHANGES]``. It loads the start
database in the four scenario processes, exports it, and compares the
engine's slack of every endpoint with OpenSTA's, per scenario, first on the
unedited start and then after the change list has been applied in both.
Without ``CHANGES`` it makes a probe list of its own: every third editable
cell in name order takes its lowest-leakage candidate of the same size,
and every fifteenth its lowest-leakage candidate of any size. The tables go
to ``WORK/correlate`` (``correlation.txt``, ``endpoints.tsv`` and
``offenders.tsv``). The command exits with code 1 if any check is off by
more than the tolerance.

The tolerance is 1 ps. The ledger lets a move take an endpoint down to its
floor and no further, and the timer check in OpenSTA reverts an edit once an
endpoint stands more than 1 ps below that floor. An engine that is
optimistic by more than 1 ps on an endpoint at its floor therefore has
edits reverted. A pessimistic error costs leakage only, but it is held to
the same tolerance.

The engine takes each timing arc's delay change from the Liberty tables
and adds it to the exported timing. Its model follows OpenSTA in these
respects:

- Every pin has a value for the rising and the falling edge, and each arc
  pairs input and output edges by its timing sense. Slews are kept per
  edge, the largest for late timing and the smallest for early timing.
- A data pin carries its worst slack, not its arrival. A pin's worst
  arrival can come from another clock or from a path under a path-delay
  bound, and such a path can hide a slower arc on the path that sets the
  slack. Clock-network pins keep their arrivals.
- Setup and hold times are looked up per data edge.
- Wire delays are derated like cell delays.
- A net that a removal has joined is timed as OpenSTA's effective
  capacitance calculation times it. The joined network is reduced to its
  pi model, the driver's output waveform into that pi model is matched to
  the Liberty table (Dartu, Menezes and Pileggi), and each sink's wire
  delay and slew come from that waveform filtered by the sink's Elmore
  delay. The driver's delay grows as its table delay does between the
  waveform's effective capacitance on the start net and on the joined
  one. The far wire sits behind the near wire's resistance, so the sum of
  the two nets' slew degradations and the driver's table slew both fall
  far short on a long joined net. Early timing of a joined net takes the
  low end of each pin's capacitance range, as OpenSTA's min analysis does.

An endpoint's slack is still moved by the shift of the worst path through
each pin, so a change that slows a path other than a pin's worst one is
seen only as far as the slack bounds allow.

Pass time and memory
--------------------

A pass on a 48,000-cell block (about 160,000 pins) is budgeted as follows.

=============================================== ==========
Step                                            Budget
=============================================== ==========
Extraction and export, five processes side by   5 min
side
Relaxation with delta timing, about five timer  15 min
updates, buffer removal, recovery and sweeps
Replay and ECO route of the touched nets        25 min
Fresh extraction and timing                     5 min
In-place Vt closure                             5 min
**Total**                                       **55 min**
=============================================== ==========

A full timer update with re-export at 160,000 pins takes about a minute.
One more update follows the timing recovery, so that buffer removal and the
sweep start from OpenSTA's slack of the recovered choices. With the default
of 24 iterations and an update every 8, a pass makes four updates, about 4
minutes, and leaves 11 minutes for the delta-timed iterations, buffer
removal, recovery and the sweep. On imgpipe they took far longer. With 24
iterations and an update every 6 the engine took 62 minutes, 34 of them in
the relaxation (``runs/relax_convergence.md``). Detailed routing of an
ECO on a routed ASAP7 block takes about 2 minutes per 10,000 cells however
small the change, about 10 minutes at 48,000 cells. Replay, placement of
the resized cells, fill and incremental global routing take the rest of the
25 minutes.

The budget fits the hour with one routed round. A second routed round adds
about 30 minutes (replay, route, extraction and timing) and is reported as
such. A detailed route that stops with DRT-1231 (a pin with no access
point) on nets that were not edited is handled by destroying those nets'
wires and routing again, which costs about 10 minutes more. Delivering the
Vt-only list needs no route but adds its own replay, extraction and timing,
about 5 minutes. ``pass.json`` gives the time of every step, so a pass that
runs over shows where.

The five timer processes take about 3 GB each. The router takes about
19 GB and runs only after they have exited, so a pass peaks near 19 GB.
The empty-list reference route belongs to the baseline and is not part of
any pass.

Nothing reads the start's judgement before the first routed round is
compared, and nothing reads the Vt-only list's replay and judgement before
the delivery is chosen. With ``overlap_judgements = true`` the pass runs
the start's judgement beside the export and the optimization, and the
Vt-only list's replay and judgement beside the routed rounds. The change
lists and the results do not change, but six more OpenSTA processes share
the machine with the timers, and a replay and six more with the router. At
48,000 cells each of them takes about as much memory as a timer, so the
setting is meant for small blocks such as the one that CI runs, and the
default is off.

Configuration
-------------

A pass is described by one TOML file. Paths are relative to the file's
folder unless they are absolute, and ``$FLOW_HOME``, ``$PLATFORM_DIR`` and
other environment variables are expanded. An unknown key is an error.

.. code-block:: toml

   name = "imgpipe"
   database = "../../build/imgpipe/base/6_final.odb"
   work = "../../build/pwrec/imgpipe"
   rc_rules = "$PLATFORM_DIR/rcx_patterns.rules"
   set_rc = "$PLATFORM_DIR/setRC.tcl"
   dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
   dont_touch = []                 # instance patterns added to the database and SDC flags
   threads = 14
   overlap_judgements = false      # judge the start and the Vt-only list beside other steps

   [guard_band_ps]
   slow = 7.0
   fast = 7.0

   [[mode]]
   name = "func"
   sdc = ["../../blocks/imgpipe/sdc/func.sdc"]
   vars = { }                      # Tcl globals and environment set before the SDC is read

   [[corner]]
   name = "slow"                   # role: slow, typical or fast
   liberty = ["$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_*.lib*"]
   macro_liberty = ["$PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib"]

   [optimize]
   max_iterations = 24
   timer_update_every = 8
   touched_net_price_pw = 30.0     # leakage a size change or removal must save per net it touches
   max_touched_nets = 4000         # 0 means no cap
   rebuilt_net_late = 2.0          # resistance factor of a merged net, late timing
   rebuilt_net_early = 0.5         # resistance factor of a merged net, early timing

   [route]
   max_rounds = 2
   closure_sweeps = 3              # in-place closure sweeps after a route, 1 to 10

``[[corner]]`` must name exactly one corner of each role. Every Liberty
pattern must match at least one file. The macro Liberty is loaded at every
corner, since the SRAM abstracts carry one view. Which of its cells are
macros is decided as section Edit policy states.

``optimize.forced_edits`` is a test aid, and a production configuration
leaves it out. Each entry is one change-list line with its four fields
separated by white space, for example
``"size _2968_ INVx3_ASAP7_75t_SL INVx1_ASAP7_75t_SL"``. After the
OpenSTA check and the sweep, the forced edits are added to ``changes.txt``
in place of any edit of the same instance, so that they reach the route
unchecked. They are never added to ``changes_vt.txt``. The back-out treats
them like every other edit, and ``pass.json`` lists them under ``stats``.
Replay refuses a forced edit that breaks the edit policy, as it refuses any
other. The routed review cases (``make review-cases``) use the key to make
endpoints fail after the route.

Work folder
-----------

Every output of a pass goes under ``work``. A pass refuses a work folder
that holds the start database itself.

========================= ====================================================
Path                      Content
========================= ====================================================
``export/SCENARIO/``      Export files of one scenario (``func_slow`` ...).
``export/typical/``       Leakage and cell data from the typical process.
``start.spef``            Parasitics extracted from the start database.
``changes.txt``           The change list.
``changes_vt.txt``        The Vt-only change list, closed on the start layout.
``reasons.tsv``           The reason record.
``relax/iterations.tsv``  One row per relaxation iteration (section
                          Relaxation record).
``round1/``, ``round2/``  Replayed database, DEF, SPEF and judgement of each round.
``vt_only/``              Replayed database and judgement of the Vt-only list,
                          when it is delivered.
``result.odb``            The delivered database.
``delivered_changes.txt`` The delivered change list, one list from the start
                          that rebuilds ``result.odb``.
``pass.json``             Figures of the pass: edits, guard band, touched-net
                          price and cap, the folder delivered and its list
                          (``delivered_changes``), step times.
========================= ====================================================

Export files
------------

Every export file is tab-separated text with one header line naming the
columns. Times are in ps, capacitance in fF, leakage in pW and lengths in um.
A missing value is written as ``-`` and is an error wherever it is needed.
Instance, pin and net names are written exactly as OpenDB gives them, which
keeps the backslash before a bracket of a flattened bus name
(``ctrl.state.out\[1\]``), and a pin is ``INSTANCE/PIN`` or a top-level port
name.

``pins.tsv`` (each scenario): one row for every instance pin and port.

========= ============================================================
Column    Meaning
========= ============================================================
pin       Pin or port name.
net       Net connected to the pin.
dir       ``in`` or ``out`` as seen from the instance (ports: as seen
          from inside the block, so an input port is ``out``).
arr_max   Latest arrival, worst of rise and fall.
req_max   ``arr_max`` plus the pin's worst setup slack over both edges.
arr_min   Earliest arrival.
req_min   ``arr_min`` minus the pin's worst hold slack over both edges.
slew_max  Worst slew.
cap       Pin capacitance from Liberty, inputs only.
========= ============================================================

Setup slack is ``req_max - arr_max`` and hold slack is ``arr_min - req_min``.
A pin that no clock reaches has ``-`` in the four time columns.

``endpoints.tsv`` (each scenario): one row for every timing endpoint, with
columns ``pin``, ``clock``, ``setup_slack`` and ``hold_slack``. Unconstrained
endpoints are left out.

``nets.tsv`` (each scenario): one row per net, with columns ``net``,
``driver``, ``sinks`` (space-separated pins), ``wire_cap``, ``total_cap``,
``max_slew_limit``, ``max_cap_limit`` and ``dont_touch`` (0 or 1, from the
database and the SDC). A missing ``dont_touch`` column is an error.

``wires.tsv`` (each scenario): one row per driver-to-sink connection, with
columns ``net``, ``driver``, ``sink`` and ``wire_delay`` (the interconnect
delay from the driver pin to the sink pin at this corner).

``cells.tsv`` (typical only): one row per instance, with columns ``inst``,
``master``, ``class`` (LEF class, such as ``CORE`` or ``BLOCK``),
``leakage`` (pW, from OpenSTA's power analysis at the typical corner),
``dont_touch`` (0 or 1, from the database and the SDC), ``clock`` (1 if the
instance drives a clock-network net, or is a combinational cell with any pin
on one, such as a clock buffer or a dummy load; a register that only takes
the clock at its clock pin is not a clock cell), ``port`` (1 if a net
on one of its pins reaches a top-level port), ``fixed`` (1 for placement
status FIRM, LOCKED or COVER), ``x``, ``y`` and ``width``.

``start.spef`` is the standard SPEF written by OpenRCX for the start
database. The engine reads it to join the RC networks of a buffer's input
and output nets.

Change list
-----------

The change list is plain text. Lines that begin with ``#`` are the header
or comments. The header must come first and must give the format and the
SHA-256 of the start database:

.. code-block:: text

   # pwrec changes 1
   # start 3f9a...c0 build/imgpipe/base/6_final.odb
   # design imgpipe
   vt      u_stage/_1234_      NAND2x1_ASAP7_75t_SL    NAND2x1_ASAP7_75t_R
   size    _5678_              BUFx4_ASAP7_75t_L       BUFx2_ASAP7_75t_R
   remove  hold42              BUFx2_ASAP7_75t_SL      -

Each edit is one line of four tab-separated fields: the kind, the instance,
the master that the start database has, and the new master (``-`` for a
removal). ``vt`` changes the flavor only and keeps the footprint and pin
shapes. ``size`` changes the size, and may change the flavor too. ``remove``
deletes a buffer and joins its output net's sinks to its input net; the
input net keeps its name. An instance appears in at most one edit. The
edits are applied in the order given, and every removal comes after every
swap. A change list with no edits is valid and replays to an unchanged
netlist.

Replay refuses a change list whose start SHA-256 differs from the database
it is given, an instance that the database lacks, a from-master that does
not match, a to-master that is not a candidate of the instance, and any edit
on a dont-touch, clock-network, fixed, macro or port-net object. A cell
with a pin on a dont-touch net counts as dont-touch, and a port-net object
is a buffer whose input or output net reaches a top-level port. Replay names
the first such line and writes nothing.

Delivered change list
~~~~~~~~~~~~~~~~~~~~~

A delivered result can come from several steps: the first route's list, a
back-out that reverts some of its edits before the next route, and an
in-place closure whose Vt changes are made in the timers on that route's
database. Every pass therefore writes ``delivered_changes.txt``, one change
list from the start database, in the format above and with the start's
SHA-256 in its header, that rebuilds the delivered result. It holds, in
this order:

* the swaps of the first route's list that the back-out did not revert
  before the delivered route. Where the in-place closure changed such a
  cell, its edit runs from the start master to the closure's last master,
  as a ``size`` edit if the two differ in size and as a ``vt`` edit if not.
* a ``vt`` edit from the start master to the closure's last master for
  each cell that only the closure changed, reverted cells included,
* the removals of the first list that the back-out did not revert.

A cell that ends on its start master gets no edit. The closure never
changes a removed buffer, since the routed database no longer holds it.

When the Vt-only list is delivered, the delivered list is ``changes_vt.txt``
itself. Before the pass delivers anything, it reads the start and the
delivered database in OpenROAD, applies the list to the start's instances
and requires the delivered masters and removed instances exactly. Fill and
decap cells (LEF class ``CORE SPACER``) are left out of that match, because
every routed replay places them afresh. A difference, or a closure change
whose from-master is not the master that the cell had there, stops the pass
with exit code 3. ``pass.json`` names the list under ``delivered_changes``
with its edits by kind and the number of instances matched.

``pwrec replay`` of the delivered list on a fresh copy of the start routes
it again. The masters and the removed instances are the delivered ones, and
``tools/compare_masters.py DELIVERED REPLAYED --start START`` checks that on
the two databases (exit code 1 on any difference, 2 if a database cannot be
read). The router can lay the touched nets differently from the delivered
route, so a rebuilt result is judged again like any other replay, and it
must hold every bar that the delivered result holds.

Reason record
-------------

``reasons.tsv`` has one row for every cell that was considered and is left
unchanged or not changed as far as its candidates allow.

=========== ===========================================================
Column      Meaning
=========== ===========================================================
inst        Instance.
master      Master in the start database.
final       Master after the pass (``-`` if removed).
refused     The move that was refused, such as ``vt:R``,
            ``size:BUFx2_ASAP7_75t_R`` or ``remove``.
reason      ``timing``, ``guard``, ``reverted``, ``dont_touch``,
            ``clock``, ``port``, ``macro``, ``fixed``, ``dont_use``,
            ``no_candidate`` or ``price``.
check       ``setup``, ``hold``, ``slew``, ``cap`` or ``fanout``
            (timing reasons only, else ``-``).
endpoint    The endpoint or net that refused the move (else ``-``).
mode        Mode of the refusing scenario (else ``-``).
corner      Corner of the refusing scenario (else ``-``).
slack       Slack in ps that the move would have left (else ``-``).
=========== ===========================================================

A cell that is not edited because one of its pins is on a dont-touch net
has the reason ``dont_touch``, with that net in ``endpoint``. A size change
or removal that does not save ``optimize.touched_net_price_pw`` for each net
it touches, or that would pass ``optimize.max_touched_nets``, has the reason
``price``. An edit that the OpenSTA checks before routing revert has the
reason ``reverted``, with ``timing`` in ``check`` for the timer check, or
the violated check and the net for the electrical check.

Errors
------

Bad or unsupported input stops pwrec with exit code 2 before anything is
written. All inputs are validated first (the configuration, the files it
names, the start database and any change list), and only then is the work
folder created. The start database is opened read-only, and neither a work
folder nor a replay ``OUT`` may hold it.

Each message begins with the command and names the file, and the line
where there is one, then the object and what was expected. The first fault
found is reported.

============================================== =====================================================================
Input                                          Example message
============================================== =====================================================================
Unknown configuration key                      ``pwrec check: imgpipe.toml: optimize: unknown key 'max_iteration'``
Corner role missing or repeated                ``pwrec check: imgpipe.toml: needs exactly one corner of role fast, has 0``
Liberty pattern matching no file               ``pwrec check: imgpipe.toml: corner slow liberty: '...SLVT_SS_*.lib*' matches no file``
Wrong library for a corner                     ``pwrec check: imgpipe.toml: corner slow: asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz is not an SS library``
Master with no Liberty cell at a corner        ``pwrec check: 6_final.odb: master NAND2x1_ASAP7_75t_SL has no Liberty cell at corner fast``
Macro with no Liberty view                     ``pwrec check: 6_final.odb: macro fakeram7_256x32 has no Liberty cell at corner slow``
Liberty macro on a master of another class     ``pwrec check: 6_final.odb: master tagmem_x1 has LEF class CORE, but its Liberty cell in tags.lib has a memory group, which makes it a macro; a macro needs LEF class BLOCK, PAD or RING``
BLOCK master that is a standard cell           ``pwrec check: 6_final.odb: master keep_buf has LEF class BLOCK and the standard-cell footprint of site coresite (class CORE), but its Liberty cell in blocks.lib is an ordinary combinational cell with no memory group or is_macro_cell; a standard cell needs LEF class CORE``
Unrouted database                              ``pwrec check: 6_final.odb: not routed, N signal nets have no wire (first: NET)``
Change list for another start database         ``pwrec check: changes.txt:2: start SHA-256 3f9a... does not match that of 6_final.odb``
Unknown instance                               ``pwrec check: changes.txt:14: instance u_stage/_9999_ is not in the database``
Edit on a dont-touch object                    ``pwrec check: changes.txt:15: net sync_q on u_sync/_0007_ is dont-touch``
============================================== =====================================================================

The same checks run at the start of ``run``, ``optimize`` and ``replay``,
with that command's name in the message. A failure later in a pass, such as
a timer or router crash or a time-out, gives exit code 3 and names the log
of the failing process. The work folder then keeps what was written up to
that point, and the start database is unchanged.
