# Routed review cases on imgpipe_reduced

Two whole passes were run on the reduced block's stock-flow result (2,629
standard cells, 500 ps) with `make review-cases`, at the code of commit
`3188995`, four threads each, one after the other, beside the full-size
release pass. Each case configuration is a copy of the reduced block's with
forced edits (`optimize.forced_edits`) that are added to the change list
after the OpenSTA check, so that they reach the route unchecked. The work
folders were `build/review_cases/backout` and `build/review_cases/unclosable`.
Both tests passed in 26.6 minutes.

Both cases force edits onto the same trunk. `_2968_` (INVx3, SLVT) drives
`place240` (BUFx6f, LVT), which feeds the OA211 in front of each `cur_word`
and `cur_group` register of stage 0's line store. The paths are SLVT from the
XNOR2 after the launching register (`u_cfg.width[8]`) on, apart from
`place240`, the XNOR2 and the two registers. The baseline has +10.1 ps of
setup slack at func SS on these endpoints, the block's worst.

## Back-out within two rounds (review finding 3)

The forced edit downsizes `_2968_` to INVx1_ASAP7_75t_SL. On the start
parasitics it puts 17 endpoints up to 10.8 ps below zero. After the first
route, 28 passing endpoints failed setup in each slow scenario, by up to
11.95 ps, against a measured reroute spread of 0.58 ps, so the round went to
the back-out and not to the in-place closure. The back-out named the forced
edit first and reverted 23 edits in all, the others removals on the same
paths:

```
pwrec: back-out: reverted size _2968_ for u_core.g_stage\[0\].u_filter.u_store.cur_word\[8\]$_SDFF_PN0_/D (test_slow setup)
pwrec: back-out reverted 23 edits
```

The second round's list no longer holds the forced edit, and the delivered
database has `_2968_` at INVx3_ASAP7_75t_SL. Round 2 left 11 endpoints up to
3.4 ps below their bar, and the in-place closure closed them with 10 Vt
changes.

| result | leakage cut | setup WNS func SS (ps) | setup TNS func SS (ps) | passing endpoints failing (func SS) | hold violations | bars missed |
|---|---|---|---|---|---|---|
| round 1, forced downsizing | 41.45% | -11.95 | -225.2 | 28 | 0 | setup WNS, TNS and passing endpoints in func SS and test SS |
| round 2, after the back-out | 40.67% | -3.36 | -12.4 | 11 | 0 | the same six |
| closed (delivered) | 39.83% | 0 | 0 | 0 | 0 | none |
| Vt-only list | 33.73% | 0 | 0 | 0 | 0 | none |

Both routes left no router violation. The pass took 14.2 minutes.

## Unclosable path (review finding 11)

The forced edits downsize `_2968_` as above and remove `place240`, so the
INVx1 drives every trunk load. On the start parasitics 33 endpoints fall up
to 74 ps below zero. The case allows one routed round, so the back-out has
no route left for its reverts, and a removal cannot be undone in the timers
on the routed result in any case. After the route, 33 passing endpoints
failed setup in each slow scenario, by up to 69.7 ps. The in-place closure
made 115 Vt changes, which recovered 20 ps of WNS and cost most of the
leakage cut, and the Vt-only list was delivered:

```
pwrec: delivery: vt_only meets every bar with 3.700 uW; closed misses 6 safety bars with 4.705 uW
```

| result | leakage cut | setup WNS func SS (ps) | setup TNS func SS (ps) | passing endpoints failing (func SS) | hold violations | bars missed |
|---|---|---|---|---|---|---|
| round 1, forced edits | 42.18% | -69.71 | -1,899.6 | 33 | 0 | setup WNS, TNS and passing endpoints in func SS and test SS |
| closed | 15.72% | -49.66 | -832.1 | 30 | 0 | the same six |
| Vt-only list (delivered) | 33.73% | 0 | 0 | 0 | 0 | none |

The pass took 11.8 minutes: 2.3 in the optimize step, 4.6 in the route and
2.1 in the closure.

## Earlier block

The first records of both cases, at commit `7cdfb93`, used the 3,700-cell
reduced block, forcing a downsizing of `_4370_` and a removal of
`rebuffer677`. Those instances are not in the 2,629-cell block, and both
cases stopped at replay until their forced edits were retargeted.
