# Engine timing against OpenSTA

The engine times its own moves by delta timing on the exported timing, and
OpenSTA checks every change list on the start parasitics before it is
routed. On the recorded passes that check reverted 1,515 of the engine's
6,636 edits on imgpipe (23%) and 589 of 849 on the reduced block (69%).
`pwrec correlate` was added to measure the disagreement endpoint by
endpoint, and the causes below were found with it, each on a concrete
endpoint, and fixed. The work folders are under `build/pwrec/` of the
`correlate` worktree.

## Causes and fixes

**Paths of other clocks hid the slower path.** The engine moved a pin's
worst arrival, and the worst arrival at a pin can belong to a path with
much more slack, launched by another clock or bounded by a path-delay
exception. On the reduced block's probe list, `place643` (BUFx6f_L to
BUFx2_R, 15 fF) slowed the mem_clk path `rd_bin[1]` to `out_data[15]` by
about 48 ps, but the worst arrival at `_6364_/Y` (390.5 ps) came from the
pixel-clock FIFO path under its 500 ps bound, so the engine left
`out_data[15]` at +42.2 ps where OpenSTA found -19.4 ps. A data pin now
carries its worst slack, and an arc's gap is the difference of slacks;
clock-network pins keep arrivals (commit `1443dbb`).

**Rise and fall were folded.** The engine took the worst of the rise and
fall delay changes and slews. `_3444_` (INVx1, SL to R, 12.4 fF) changes its
rise delay by 29 ps and its fall delay by 22 ps, and only the fall is on the
critical path of `out_data[4]`; the engine put that endpoint 10.7 ps below
OpenSTA. The export now writes arrival, slack and slew per edge, the engine
times each edge with the arc's timing sense, uses the smallest slew for
early timing as OpenSTA does, and takes setup and hold times per data edge
(commits `1443dbb`, `c955468`).

**The driver of a merged net saw the total load.** Removing `input41` joins
its 13 fF output wire to `hold746`. The engine looked up `hold746` at the
joined 15.3 fF and predicted its delay growing by 17.5 ps; OpenSTA's
effective capacitance gives 9.4 ps, so `bus_rdata[14]` hold was 12.4 ps
optimistic. The driver now sees the near load plus the growth of the
joined network's effective capacitance (pi model at its own transition),
and wire delays carry the net derate (commit `fe5d62f`). The case is still 6.2 ps optimistic, because OpenSTA's early wire
delay on the joined net (12.2 ps) is below the exported late one (15.0 ps).

**Path groups in the check.** `path_cells` took the first path group's
path, not the worst, so the check and `correlate` named the wrong path
(for `out_data[*]` the 500 ps FIFO bound instead of the mem_clk path). It
now sorts by slack (`pwrec/tcl/export.tcl`, one option, commit `1443dbb`).

**The check's own reverts cascaded.** With the engine fixed, only 24 to 36
endpoints of the reduced block's list fall below their floor in OpenSTA,
but the check's later rounds took back removals, resizes and every
register's Vt at once. Later edits had been chosen against those loads, so
10 failing endpoints became 125 and the check reverted 618 of 826 edits.
The check now takes back only edits whose revert moves the failing check
the right way, Vt edits first, the cone in round three, resizes and
removals from round four, registers from round five, and it puts a batch
back when it leaves the total shortfall larger (commits `e22df3d`,
`37678c7`, `392e743`).

**Dropped sweep batches.** On the reduced block each sweep batch left
twelve `cur_word` endpoints 0.5 ps below their floor. The sweep had
stepped `place569` and `place622` (L to R), which drive side inputs of
`_3313_` and `_4705_` on the worst path; OpenSTA takes a pin's output slew
as the worst over all its input arcs, so the side input's slower slew
(13.8 to 15.1 ps at `_3313_/Y`) slowed the path. Neither cell is on the
path or a load of its nets, and the check stopped at round two ("nothing
left to revert") before it reached the fan-in cone, so the whole batch was
dropped. The check now widens to the cone instead of stopping (commit `fe5d62f`), and a sweep
batch is judged against the state before it, so an endpoint that an
earlier step left below its floor (by 0.02 ps after the main check) no
longer stops the sweep.

**Merged nets were timed with summed slew degradations.** A removal joins
the far wire behind the near wire's resistance. The engine gave a far sink
the driver's table slew plus the two nets' old degradations, and OpenSTA
gives it the driver's waveform into the joined net's pi model, filtered by
the sink's Elmore delay. On imgpipe, removing `place2030` joins 37.7 fF and
49 sinks behind the 2.5 kOhm of `net2033`. OpenSTA reports at `_81208_/C`
a fall slew of 501.7 ps and a wire delay of 166.4 ps, where the engine had
204.0 ps, so it kept `g_stage[2].u_filter.prod[0][73]` at +45.4 ps where
OpenSTA had -10.9 ps. Split by kind, the head's list of 7,055 edits showed
the cause in its removals only (table below). The engine now matches the
driver's waveform to the Liberty table on the joined pi model, as OpenSTA's
effective-capacitance calculation does (Dartu, Menezes and Pileggi), and
takes each sink's wire delay and slew per edge from that waveform. The
driver's delay grows as its table delay does between the waveform's
effective capacitances on the start net and on the joined one. On the 688
merged nets of that list the engine now gives OpenSTA's driver slew to
0.19 ps, the sink slews to 0.90 ps and the wire delays to 0.21 ps on
average (commit `ad25664`). Its Ceff and driver slew on `net2033` are
27.73 fF and 171.74 ps on rise against OpenSTA's 27.73 fF and 171.78 ps.

**Early paths on merged nets took the late pin loads.** OpenSTA's min
analysis loads a net with the low end of each pin's capacitance range,
about a quarter below the largest value, which the engine used for both.
On the reduced block's removals the engine's early slew at merged-net
sinks was 11.6 ps above OpenSTA's on average, for instance 146.7 ps
against 104.7 ps at `_3073_/B` on the net of `rd_busy`, and 150 hold checks
at func_fast were optimistic by over 1 ps. The early waveform now takes the
low capacitances, and the sinks take back the part of the driver's early
delay growth that the late load gives it (commit `871ae5a`). None of those
checks is optimistic by over 1 ps now.

## Figures

The correlation below compares setup and hold slack of all 629 endpoints of
the reduced block in each scenario (1,258 checks), on the start and after
a change list, with the tolerance of 1 ps that the specification derives.
On the start the engine reproduces OpenSTA exactly (0.000 ps) in every
scenario. The engine list is the one the recorded reduced pass checked
(849 edits); the probe list is `correlate`'s own (353 edits), which CI runs.

| list, scenario | mean error before (ps) | after | max before (ps) | after | checks above 1 ps before | after | engine optimistic by over 1 ps before | after |
|---|---|---|---|---|---|---|---|---|
| engine list, func_slow | 5.57 | 1.28 | 63.3 | 19.7 | 854 | 482 | 520 | 303 |
| engine list, func_fast | 2.20 | 0.92 | 16.6 | 7.2 | 633 | 420 | 230 | 288 |
| probe list, func_slow | 6.53 | 1.12 | 61.7 | 36.8 | 642 | 274 | 130 | 150 |
| probe list, func_fast | 0.97 | 0.27 | 27.1 | 12.3 | 294 | 94 | 34 | 30 |

The test scenarios give the same figures to within 0.1 ps. The CI check
took 96 s on a machine at a load of 30 (about 40 s idle) and still exits
with code 1.

A reduced-block pass with the fixes (work folder `imgpipe_reduced_after4`,
commit `392e743`, configuration as committed with its `work` moved)
against the same pass before them (`imgpipe_reduced_before`, commit
`3ea7f1a`):

| figure | before | after |
|---|---|---|
| engine edits | 849 | 856 |
| reverted by the OpenSTA check | 589 (69.4%) | 24 (2.8%) |
| endpoints left below their floor by the check | 0 | 8 (7.3 ps in all) |
| sweep batches kept | 0 of 3 | 3 of 3 (19 steps) |
| Vt-only list reverted | 0 of 197 | 233 of 655 |
| delivered | closed, round 1 | closed, round 2 |
| TT standard-cell leakage | 13.64 uW | 8.41 uW |
| cut against 14.90 uW | 8.5% | 43.6% |
| bars | leakage missed | every bar met |
| pass time | 30.5 min | 29.4 min |

The first route of the new list cut 45.9% with func SS at -2.19 ps
(baseline -1.47); the back-out took nine edits, the second route fell to
-11.1 ps, and 66 in-place Vt changes closed it at -1.34 ps.

## Merged nets on imgpipe

The head's list of 7,055 edits on imgpipe (work folder
`build/pwrec/imgpipe_head` of the main checkout, commit `c26fe73`) was
split by kind, and each part was applied from the start in the timers and
timed from the start by the engine (the `corr` worktree's
`build/pwrec/corr_head_applied` and `build/pwrec/diag_kinds`). The table
gives setup at func_slow, with the tolerance of 1 ps. An endpoint is
missed when the engine keeps it at or above its floor in the timer check
and OpenSTA puts it below.

| list | edits | checks above 1 ps before | after | optimistic before | after | missed before | after |
|---|---|---|---|---|---|---|---|
| Vt | 5,600 | 1,166 | 1,166 | 421 | 421 | 0 | 0 |
| resize | 103 | 946 | 946 | 43 | 43 | 0 | 0 |
| removal | 1,352 | 3,396 | 2,179 | 2,890 | 722 | 64 | 14 |
| all | 7,055 | 3,446 | 2,610 | 2,238 | 544 | 190 | 10 |

The after columns are for commit `ad25664`, and commit `871ae5a` gives
the same setup figures. The Vt and resize lists touch no merged net, so
the fixes leave them as they were. No hold check was missed in any of
these lists before or after. Hold at func_fast, with commit `871ae5a`,
went from 129 checks above 1 ps (39 optimistic) to 16 (1) on the removal
list and from 189 (69) to 73 (27) on the whole list. The 14 removal misses left
are 4.4 to 4.8 ps on two chains of removed buffers whose sinks reach 340 ps
of slew. The engine is now pessimistic by over 1 ps on 1,457 of the
removal list's checks. One known source is the driver's load, which is
taken from the edge whose effective capacitance grows most, so the other
edge's delay is overstated; the rest was not traced.

On the reduced block (work folder `build/pwrec/diag_red`, the list of
`reduced_after`), the second fix took the removals' hold checks at
func_fast from 154 above 1 ps (150 optimistic) to 4 (none optimistic), and
those of the whole list from 158 (153) to 11 (4).

The OpenSTA check of `pwrec optimize` before and after the fixes. The
reduced block is the rebuilt 2,629-cell database, run with its committed
configuration on three threads. The imgpipe rows use the configuration of
pass 3 with two iterations, the one after on three threads; the one before
is the pass recorded at the head of main. The work folders after the fixes
are in the `corr` worktree's `build/pwrec`.

| block, work folder | commit | edits | below floor in round 1 | worst, total short (ps) | reverted | share | left below floor |
|---|---|---|---|---|---|---|---|
| reduced, `reduced_before` | `c26fe73` | 423 | 34 | 15.5, 157.4 | 30 | 7.1% | 6 (36.0 ps) |
| reduced, `reduced_after` | `ad25664` | 434 | 24 | 5.4, 84.7 | 43 | 9.9% | 0 |
| reduced, `reduced_after2` | `871ae5a` | 433 | 24 | 5.4, 84.7 | 43 | 9.9% | 0 |
| imgpipe, `imgpipe_head` of main | `c26fe73` | 7,055 | 437 | 33.3, 4,702.7 | 963 | 13.7% | 0 |
| imgpipe, `imgpipe_after2` | `871ae5a` | 6,914 | 41 | 10.2, 254.5 | 154 | 2.2% | 0 |

On imgpipe the check now reverts 154 of the engine's 6,914 edits (2.2%),
within the specification's 5%, against 963 of 7,055 (13.7%) before. All
41 endpoints of its first round were setup at the slow corner, and it
left none below its floor. The engine removed 1,298 buffers against
1,352 and ended at 1,561.59 uW against 1,561.91 uW, SRAMs included; its
3,076 s were 312 s more than before, on a shared machine. The sweep's own
batches are checked apart and still lose most of their later steps (25
of 268, 142 of 164 and 141 of 144 in its three rounds), and the Vt-only
list lost 3 of 5,474 edits (3 of 5,419 before). The route and judgement
of this list were not run.

On the reduced block the fixes halve the worst shortfall and close every
endpoint, but the check's rounds take back more edits, so the share rose.
Its round one reverts every Vt edit that slows the worst path of each
failing endpoint, 30 in both runs, whatever the size of the shortfall.

## Relaxation on imgpipe

The full-size pass (work folder `imgpipe_after`, commit `392e743`, twelve
iterations, a timer update after the sixth and the twelfth, five cores on a
shared machine) logged after each iteration the engine's leakage (SRAMs
included, 1,546.8 uW of it), the accounts below their floor and the worst
setup slack at the slow corner. The start is 1,593.95 uW.

| iteration | swaps | leakage (uW) | accounts below floor | worst setup (ps) | time (s) |
|---|---|---|---|---|---|
| 1 | 6,094 | 1,555.08 | 3,876 | -395.5 | 88 |
| 2 | 9,731 | 1,609.70 | 698 | -145.4 | 142 |
| 3 | 10,256 | 1,583.57 | 1,385 | -178.5 | 96 |
| 4 | 8,428 | 1,590.01 | 1,088 | -240.0 | 70 |
| 5 | 8,677 | 1,579.72 | 1,261 | -217.4 | 68 |
| 6 | 8,208 | 1,585.07 | 1,784 | -256.0 | 65 |
| 7 | 8,827 | 1,580.08 | 1,408 | -217.4 | 121 |
| 8 | 8,735 | 1,584.19 | 1,818 | -226.4 | 113 |
| 9 | 8,888 | 1,579.89 | 1,392 | -217.3 | 66 |
| 10 | 8,851 | 1,583.43 | 2,337 | -206.4 | 59 |
| 11 | 9,015 | 1,580.14 | 1,399 | -217.4 | 54 |
| 12 | 9,153 | 1,584.55 | 2,667 | -206.4 | 59 |

Worst hold stays at +13.85 ps throughout. The relaxation does not
converge: from the third iteration it swings between about 1,580 and
1,585 uW every other iteration, with 8,000 to 9,000 cells changing each
time, and no later iteration reaches the second one's 698 accounts below
floor or its worst setup slack. The recovery that follows works through
every account below floor, so its time grows with that count: after
twelve iterations it was still running after 39 minutes, and the pass was
stopped there. The configuration
therefore keeps two iterations. The twelve took 19.9 minutes; two took
3.1 minutes in the recorded pass.

## Recovery after the last timer update

A reduced-block pass at commit `d3c9edc` (work folder
`build/pwrec/imgpipe_reduced_rb` of the main checkout) proposed 435 edits,
and in OpenSTA 22 endpoint checks fell below their floor, all setup at the
slow corner. The check reverted 28 edits (6.4%), among them the Vt raises
of `_2971_` to `_2980_` and `_4140_` to `_4142_`. The list was taken apart
in the `share` worktree: `pwrec correlate` on it (`build/pwrec/corr_before`),
OpenSTA path reports at the start, at the last timer update and after the
list, and the engine rerun with its own view of every endpoint kept
(`build/diag`). The rerun gave the same 435 edits and the same 22 misses.

Two causes were found, both a change of the worst path's launching
register:

| endpoint | launch at the update, credit | launch after the list, credit | engine (ps) | OpenSTA (ps) |
|---|---|---|---|---|
| `line_sum[0][4]` | `pix_rst_n` (input), 0 ps | `prod[0][8]`, 24.9 ps | 7.83 | 1.92 |
| `line_sum[0][9]` | as above | as above | 8.53 | 2.86 |
| `wr_addr[3]` | `u_cfg.width[0]` (`width[1]` after the recovery), 38.6 ps | `cur_group[1]`, 31.1 ps | 8.07 | 1.20 |

**Stale base after the recovery.** The last timer update came after the
sixteenth iteration, with 255 accounts below their floor. At that point
`line_sum[0][4]` stood at -25.6 ps on a path from the input `pix_rst_n`.
The recovery's 48 reverts sped that path up, and the path from
`prod[0][8]` took over. The engine saw the slack rise as far as the gaps
along the `prod[0][8]` path allowed, but those gaps were measured against
paths to other registers, with other reconvergence credits. Timed from the
start in one trial, the engine gives 1.74 ps against OpenSTA's 1.92 ps, so
the error lay in the base, not in the delay changes. The sweep then spent
the slack that only the engine saw (`_3506_`, `_3513_` and `_3551_` on that
path). The engine now updates the timers once more after the recovery,
takes OpenSTA's slack of the recovered choices as its base and recovers
again before it removes buffers and sweeps (commit `7af3b37`).
`tests/test_resync.py` times a side path taking over at a shared gate and
checks that the engine then stands on the re-exported slack.

**A smaller credit on the new path (not fixed).** `wr_addr[3]` is captured
on `clkbuf_leaf_6`. At the start, at the last update and on the recovered
choices (23.9 ps) its worst path came from a `u_cfg.width` register on the
same leaf, with 38.6 ps of credit. The sweep raised `_2167_` (R to L) on the path from
`cur_group[1]`, which hangs on `clkbuf_leaf_7` and shares only
`clkbuf_1_1__f` with the capture, for 31.1 ps of credit. The gaps along
that path at `_2176_` and `_2177_` do not show the 7.5 ps difference, so
the engine kept the endpoint 6.4 to 6.9 ps above OpenSTA, and the same
holds for `wr_addr[4]` to `wr_addr[7]` and `cur_group[5]` through
`place241`. The timer update after the recovery does not reach it, since
the change of startpoint happens within the sweep. An endpoint correction
was tried that walks back the arcs setting the engine's value to their
launching register and charges the credit lost against the base's
launching register. On the list above the engine's own worst path to
`wr_addr[3]` came from `u_cfg.width[5]`, not from `cur_group[1]`, so the
correction missed the case, and it made 155 setup checks at func_slow
pessimistic by over 1 ps (17 before), so it was dropped.

| figure | before (`imgpipe_reduced_rb`, `d3c9edc`) | after (`reduced_share`, `7af3b37`) |
|---|---|---|
| engine edits | 435 | 436 |
| endpoint checks below their floor in round 1 | 22 | 16 |
| reverted by the OpenSTA check | 28 (6.4%) | 21 (4.8%) |
| timer updates in the relaxation and after it | 2 | 3 (5.1 s more) |
| TT standard-cell leakage cut | 41.87% | 42.63% |
| bars, delivered | every bar met, round 1 | every bar met, round 1 |
| Vt-only list cut | 36.40% | 37.13% |
| pass time, shared machine | 10.6 min | 12.2 min |

The after column is a pass with the configuration of `reduced.toml`, its
work folder and thread count changed (`build/pwrec/reduced_share` of the
`share` worktree). The check's share is under the specification's 5% by
one edit. The eight endpoints left below their floor in each mode are the
five `wr_addr` registers, `cur_group[5]` and `cur_group[3]`, all of the
second cause, and `line_sum[0][26]` by 0.03 ps. The full-size block was not
run with this change.

## Not done or unchecked

- The engine is still off by more than 1 ps on a third of the reduced
  block's checks after its own list, about half of them optimistic. The
  largest remaining cause is that a pin's slack moves with its worst path
  only: when an edit slows a path that is not the worst through some pin,
  the slack bounds downstream carry the wrong shift (`row[1]` of the
  reduced block: engine +2.2 ps, OpenSTA -2.6 ps). Pure arrival
  propagation was tried and was worse (mean 4.3 ps at func_slow), as was
  choosing arrivals wherever one arc set both the worst arrival and the
  worst slack (mean 2.5 ps). Exact agreement needs arrivals per clock and
  exception, which the export does not write.
- The hold optimism of removals came from the late pin loads on early
  paths and is fixed (second cause above). One hold check of imgpipe's
  removals and none of the reduced block's is still optimistic by over
  1 ps.
- The misses left on the reduced block (24 endpoints in round one of the
  check, at most 5.4 ps short, all setup at the slow corner) sit in
  `g_stage[0].u_filter.u_store`. At `cur_group[3]` the engine has +10.6 ps
  and OpenSTA +3.8 ps. OpenSTA's worst path through `_3299_/B` moves from
  the register `u_cfg.width[8]`, whose path gets 38.6 ps of clock
  reconvergence pessimism back, to the input `pix_rst_n`, which gets none.
  The engine follows only the worst path of each pin, so it misses the
  change of startpoint. This is the first item of this list in another
  form and was not fixed.
- Reverts in the timers are not always an undo. A restored buffer's two
  nets lose their extracted parasitics (the timer drops a net's parasitics
  when its pins change, and only merged nets are annotated again), and a
  Vt revert changes input pin capacitance under edits chosen later. On
  the reduced block a round of 20 reverts (10 removals) took the shortfall
  from 4.3 to 208.6 ps, and a round of 71 Vt reverts from 7.3 to 13.2 ps.
  The check now puts such a round back, which left eight endpoints 7.3 ps
  below their floors in all; the routed judgement and closure dealt with
  them. The timer process's revert was not changed, and the mechanism of
  the 208.6 ps was not traced further.
- The Vt-only list is checked on its own and loses a third of its edits
  (233 of 655), because the engine chose its Vt edits together with the
  resizes and removals that this list leaves out.
- On imgpipe the target is missed. `pwrec optimize` with two iterations
  (work folder `imgpipe_after2`, commit `3ebf8c7`) proposed 6,643 edits;
  592 endpoints fell below their floor in OpenSTA (382 in the recorded
  pass, 3,479 ps short in all), and the check reverted 978 (14.7%, against
  1,515 of 6,636 or 22.8% before) and left none below its floor. Its
  first sweep batch kept 1,363 of 1,520 steps. Its route and judgement
  were not run.
- The engine is slower: 2,583 s on imgpipe against 1,178 s in the recorded
  pass (relaxation 273 s, recovery and removal about 17 minutes, sweep
  about 20), so a pass with it would take about 75 minutes, over the hour.
  The per-edge lookups and slack bounds cost most in the sweep, which
  times every move on its own.
- The CI correlation check runs and reports, but exits with code 1 and is
  listed as a miss.
