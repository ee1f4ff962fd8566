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

## Delivered lists (review finding 30)

`make review-cases` was run once more at commit `52e6dcd`, on three cores
(`taskset -c 12-14`) with four router threads, on a reduced block rebuilt
from committed files (start SHA-256 `7d5c01d1...`). It now holds a third
case, and the back-out and closure cases replay their delivered lists. The
back-out and closure tests had run once before on the same pwrec code, and
gave the same lists and results.

The back-out case no longer ends in a closure. After the first route 30
passing endpoints failed setup in each slow scenario, by up to 14.47 ps.
The back-out reverted 22 edits, `_2968_` among them, and round 2 met every
bar at 3.223 uW (a cut of 42.27%), so it was delivered as it was routed. Its
delivered list is `changes_round2.txt` line for line (318 vt, 4 size, 73
remove), which is the first list less the 22 reverts.

The closure case forces `vt _3889_ NOR2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R`
past the OpenSTA check and allows one routed round. `_3889_` drives the
select input of twelve AO32 cells in front of stage 0's window registers.
After the route those 12 endpoints failed setup in each slow scenario, by
up to 30.12 ps (TNS -343.5 ps). One closure sweep made 3 Vt changes and left
nothing failing, and the closed result met every bar at 3.205 uW (42.58%)
and was delivered. The delivered list differs from `changes.txt` in three
lines, one for each case of the composition:

| cell | `changes.txt` | closure change | `delivered_changes.txt` |
|---|---|---|---|
| `_3889_` | vt NOR2x1 SL to R (forced) | R to L | vt NOR2x1 SL to L |
| `place254` | size BUFx5 L to BUFx3 R | R to L | size BUFx5 L to BUFx3 L |
| `win[0][13]` register | none | DFFHQx4 R to L | vt DFFHQx4 R to L |

Each delivered list was replayed on a fresh copy of the start with
`pwrec replay`, and the rebuilt database was matched against the delivered
one with `tools/compare_masters.py` and judged again:

```
compare_masters: first .../closure/result.odb: 3627 instances, 5053 fill and decap, 94 removed and 324 with another master than the start
compare_masters: second .../closure_rebuild/result.odb: 3627 instances, 5053 fill and decap, 94 removed and 324 with another master than the start
compare_masters: fill counts differ for DECAPx2_ASAP7_75t_L, DECAPx2_ASAP7_75t_R, DECAPx4_ASAP7_75t_L, DECAPx4_ASAP7_75t_R, FILLERxp5_ASAP7_75t_L, FILLERxp5_ASAP7_75t_R (not matched)
compare_masters: every instance has the same master in both, fill aside
```

| case | delivered | edits in the list | replay | instances matched | removed | nets routed differently | rebuilt result |
|---|---|---|---|---|---|---|---|
| back-out | round2 | 395 | 7.2 min | 3,648 of 3,648 | 73 | 0 of 2,688 | every bar met, 3.223 uW (42.27%) |
| closure | closed | 418 | 7.3 min | 3,627 of 3,627 | 94 | 0 of 2,667 | every bar met, 3.205 uW (42.58%) |

The router laid every net exactly as in the delivered route, compared by
the NETS section of the two DEFs. The fill differs in the closure case only.
Three fill and decap cells are RVT in the closed result and LVT in the
rebuilt one. The closure took three cells from RVT to LVT in the timer,
which leaves the fill alone, while the replay places fill after every swap,
so these are most likely the fill cells beside them. Their places were not
compared, and whether such a mismatch of implant between a cell and its
fill matters to the DRC deck was not checked. As a
check of the check, `compare_masters` of the start against each delivered
database failed with 395 and 418 differing instances.

The pass itself applied each list to the start's instances and matched the
delivered masters before delivering (`delivered list check`, about 1 s).
The unclosable case delivered the Vt-only list again (3.510 uW, while its
closure of 76 Vt changes missed six safety bars), and its delivered list is
`changes_vt.txt` (307 vt edits). The four tests passed in 78.2 minutes. The
back-out pass took 26.7 minutes, the closure pass 15.5 and the unclosable
pass 19.1, with the start's judgement and the empty list's route reused.

## Earlier block

The first records of both cases, at commit `7cdfb93`, used the 3,700-cell
reduced block, forcing a downsizing of `_4370_` and a removal of
`rebuffer677`. Those instances are not in the 2,629-cell block, and both
cases stopped at replay until their forced edits were retargeted.
