# imgpipe drop 2, first pass

The first pwrec pass on the frozen drop 2 baseline ran from a clean clone of
commit `29dd12b` with `python3 -m pwrec run blocks/imgpipe2/pwrec/full.toml`
and the empty change list's route beside it (`tools/null_route.py`). The
configuration holds only the block's modes, corners, dont-use patterns and
paths, so the optimizer ran on the release defaults of that commit,
among them 40 relaxation iterations. Nothing in the engine had been tuned
on this block. The machine was shared with two stock flows, a second pass
and sign-off and CI runs, and swapped for part of the run.

The pass delivered its Vt-only list, 4,923 Vt changes on the start layout
with every wire kept. It meets every bar in pwrec's own judgement and in
signoff's.

## Result

Signoff 1.6d in fresh processes (`signoff run signoff/imgpipe2_pwrec.toml`,
which reads `build/pwrec/imgpipe2/result.odb` and its GDS from `make
full-gds DESIGN=imgpipe2`). The leakage is the CORE-class sum of signoff's
`power/instances.tsv` under the bench's workload.

| figure | baseline | result |
|---|---|---|
| CORE leakage at TT (uW) | 55.90 | 21.19 (-62.1%) |
| setup WS at SS, func / test (ps) | -5.02 / -5.02 | -4.18 / -4.18 |
| setup TNS at SS, func / test (ps) | -13.49 / -15.85 | -8.06 / -10.01 |
| failing setup endpoints, func / test | 4 / 7 | 3 / 5, none new |
| hold WS at FF (ps) | +16.87 | +16.87 |
| slew pins at SS / TT / FF | 260 / 53 / 54 | 260 / 53 / 54 |
| capacitance and fanout violations | 0 | 0 |
| standard-cell area (um2) | 7,024.95 | 7,024.95 |
| router violations | 0 (empty list's reroute) | no wire changed |

The failing endpoints of the result are among the baseline's (signoff's
`timing/MODE/SS/sta.tsv` of both runs compared), and the worst path is the
baseline's bus read, `bus_addr[0]` to `u_cfg.bus_rdata[1]`:

    fail setup/func/SS: -0.004183 ns (at least 0), bus_addr[0] to u_cfg.bus_rdata[1]$_SDFFE_PN0P_/D; 3 of 5575 endpoints miss, by 0.008059 ns in all

| check | result |
|---|---|
| slack | fails as the baseline does, on 3 and 5 of its own failing endpoints; hold passes |
| electrical | fails on the baseline's slew pins, no more |
| placement, routing, parasitics, power, equiv, frozen, corners, clocks, sdc, constrained, exceptions | pass |
| grid, lvs | pass (7 of 7 each) |
| ir | pass (2 of 2), 1.46% of drop, as on the baseline |
| drc | pass (3 of 3) on the baseline's 45 of 225 windows, with the baseline's 13,195 unjudged markers in 14 rules |
| antenna | N/A: the kit has no antenna rules |

pwrec's own judgement at default activity gives 69.76 to 24.68 uW (-64.6%),
setup WNS -5.02 to -4.18 ps and every one of its 43 bars met.

## How the pass went

| step | minutes |
|---|---|
| baseline judgement, extraction, library, export | 5.7 |
| optimize (relaxation 95.8, recovery 118.8, buffers 10.7, sweep 16.9) | 245.3 |
| OpenSTA checks and timer sweep | 9.8 |
| round 1 replay and route, judgement | 35.4 |
| back-out | 2.4 |
| round 2 replay and route, judgement | 35.7 |
| in-place Vt closure and its judgement | 3.6 |
| Vt-only replay and judgement | 2.4 |
| whole pass | 345.1 |

The routed list held 4,955 Vt changes, 112 downsizings and 1,715 buffer
removals. Round 1 missed setup at SS by 16.7 ps (func) and 17.9 ps (test),
with 25 and 31 newly failing endpoints. In func mode 21 of the 27 failing
endpoints are the third stage's line-store write-data registers
(`g_stage[2].u_filter.u_store.mem_wd`). It also left four hold violations
at FF, all on that stage's SRAM write-data pins (`u_ram/wd_in`, -1.2 to
-4.9 ps). The back-out reverted 86 edits, 78 of them buffer removals. Round 2 still missed setup by 0.7 ps and 1.8 ps, with
one hold violation and three slew pins more than the baseline, and the
in-place closure cleared setup but not the hold violation or the slew
pins. Of the two candidates, only the Vt-only list met every bar, so it
was delivered:

    pwrec: delivery: vt_only meets every bar with 24.681 uW; closed misses 8 safety bars with 23.208 uW
    pwrec: delivered list delivered_changes.txt: 4923 vt, 0 size, 0 remove, the delivered masters of 55901 instances

The relaxation did not settle in its 40 iterations and left 1,911 accounts
below their floor, and the greedy recovery took 812 reverts and 119 minutes
to clear them, half of the engine's time. The relaxation that settles came
later (`runs/relax_convergence.md`) and was not run on this block.

## Not run or open

- The pass took 345 minutes on a loaded machine, against the aim of an hour.
- The delivered list was replayed without routing by the pass's own check,
  which matched the masters of all 55,901 instances. It was not replayed
  again on a fresh copy of the start in a run of its own.
- The removals in the routed rounds did not survive the judgement, so this
  result shows no buffer or hold-cell removal on drop 2.
- The entropy coder's first pass was stopped in its relaxation to free
  memory and has no result.
