# imgpipe_reduced pass

The reduced block (one 3x3 stage, two SRAMs, 4-bit pixels) went through the
stock flow at 500 ps with RVT first, three cores, in 15 minutes, and then
through one `pwrec run` with the code of commit `c5a67e0`. CI repeats both
from a clean checkout on fourteen cores.

## Baseline

| figure | value |
|---|---|
| standard cells | 3,742 |
| setup WS, func SS | -1.47 ps (period 500 ps) |
| hold violations | 0 |
| TT standard-cell leakage | 14.90 uW |
| SRAM leakage | 257.8 uW, excluded |

## Pass

The engine proposed 652 Vt changes, 25 downsizings and 172 removals. The
OpenSTA check on the start parasitics reverted 589 of those 849 edits, which
left 197 Vt changes, 4 downsizings and 59 removals. Each of the three sweep
rounds (337 to 387 Vt steps) left twelve endpoints below their floor after
its repairs, so each batch was dropped whole, which restored every
endpoint. The list touched 70 nets, and the ECO route took 3.2 minutes
with no router violation.

| result | TT std-cell leakage (uW) | cut | setup WNS func SS (ps) | hold violations | bars missed |
|---|---|---|---|---|---|
| baseline | 14.90 | | -1.47 | 0 | |
| round 1, routed (delivered) | 13.64 | 8.5% | -1.31 | 0 | leakage |
| round 1 after Vt closure | 13.64 | 8.5% | -1.14 | 0 | leakage, routing (route figures missing) |
| Vt-only list, no reroute | 13.72 | 8.0% | -0.77 | 0 | leakage |

Every timing, electrical, area and routing bar was met by the delivered
result; only the leakage cut missed its 15%. The closed result was judged
without its route figures, a fault fixed in commit `d410038`. The whole
pass took 15.0 minutes, of which 6.8 went to the engine and 2.3 to the
empty change list's route.

## Cause of the small cut

The engine's own list loses most of its edits in the OpenSTA check on this
block, and the sweep's batches could not be repaired in part. The twelve
endpoints that stayed below their floor had no reverted edit on their
worst path, their nets' other loads or their fan-in cone, yet dropping the
rest of the batch restored them. The cause was not found. On the
full-size block the same sweep kept most of its steps.
