# imgpipe pass 1, electrical back-out

The routed round of pass 1 (see the pass 1 record) met every bar but slew.
This record takes that round as it was routed and judged, backs it out with
the electrical back-out of commit `8ca765f`, and routes and judges the
reduced list once, as a second round of the pass would.

## Cause

The judgement now writes its violator pins. On the start layout it lists
153 slew violators at SS and 32 at FF, and on the routed round 306 and 26.
Of the 306, 169 are new pins, all on ten nets that a buffer removal had
merged. All ten removed buffers were repair_design buffers (`place*`)
in front of wide fanouts, such as the 42 loads of
`g_stage[2].u_filter.u_store.rd_busy`. Five of the ten drivers had also
taken a slower Vt or a smaller size.

The engine had accepted every one of these removals. With the drivers' final
masters it predicted the worst sink of each net at 246 to 311 ps, below the
320 ps limit of the ASAP7 libraries, and the route gave 320 to 362 ps, 1.09
to 1.32 times the prediction:

| removed buffer | merged net | engine (ps) | routed (ps) |
|---|---|---|---|
| place1829 | `_15429_` | 294.9 | 320.8 |
| place1846 | `_12381_` | 300.9 | 333.7 |
| place1839 | `_12448_` | 311.0 | 340.1 |
| place1841 | `_12427_` | 288.2 | 361.6 |
| place2168 | `net2164` | 293.6 | 361.1 |
| place2179 | `net2175` | 258.7 | 341.7 |
| place2233 | `g_stage[2]...rd_busy` | 295.4 | 345.2 |
| place2119 | `_09427_` | 275.6 | 346.8 |
| place2229 | `net2225` | 263.0 | 327.1 |
| place2234 | `net2231` | 275.6 | 326.7 |

The engine adds the old nets' slew degradation to the new driver slew, which
leaves out the near wire's resistance in front of the far wire, and it held
merged nets to the full limit. Nothing after the engine looked at slew: the
OpenSTA timer check and sweep compare endpoint slack only, and the back-out
reverted only edits on failing timing paths.

The timers would have seen part of it. With the pass 1 list applied in a
TimerPool on the start extraction, where each merged net carries both
extracted wires joined at the buffer's pins, OpenSTA's violator list grows
from 153 to 438 pins at func SS (285 new) and from 32 to 110 at func FF.
Of the 169 pins that the route made new, 70 are among those 285. On the
169, the routed slew is 0.90 to 1.20 times the timers' (median 1.06): the
joined wires are a detour through the buffer's place that the router does
not keep, so the timers err both ways.

## Back-out and second route

The back-out found 338 new violators (169 pins in each of the two SS
scenarios) on the ten nets and reverted the 19 edits on their drivers and
loads: the ten removals, six Vt changes and three downsizings. The reduced
list kept 5,162 Vt changes, 58 downsizings and 762 removals (667 of them
hold buffers). It was replayed on the start database
(`pwrec replay`, 873 touched nets, one route attempt, 57 minutes on a
shared machine, no router violation), extracted and judged:

| figure | baseline | routed round 1 | round 2 | Vt-only list (pass 1 record) |
|---|---|---|---|---|
| TT standard-cell leakage (uW) | 78.53 | 22.29 | 22.32 (-71.6%) | 23.07 (-70.6%) |
| setup WNS / TNS, every scenario (ps) | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| hold violations | 0 | 0 | 0 | 0 |
| slew violators SS / FF | 153 / 32 | 306 / 26 | 148 / 20 | 127 / 0 |
| capacitance / fanout violators | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| drivers without parasitics | 251 | | 251 | 251 |
| standard-cell area (um2) | 6,457.8 | 6,397.2 | 6,398.4 | 6,457.8 |

    slew violations no more than base                       func_SS   153             148             yes
    slew violations no more than base                       func_FF   32              20              yes
    every bar met

Under the delivery rule of commit `f8be049` the second round is delivered,
since it meets every bar and leaks less than the Vt-only list.

## What is left

By pin lists the second round is not clean. Of its 148 violators at SS, 21
are new against the baseline, on two nets (`_12176_`, worst 324.4 ps, and
`net2189`) that had passed in round 1 and were moved by the new route. A
back-out of round 2 would revert the removal of place2095 and the
downsizing of place2194. Only the count is a bar, so the round passes, but
the reroute noise near the limit remains.

The full-size pass was not rerun with the new engine margin and the OpenSTA
electrical check, so their effect on the list is not measured here. Sign-off
was not run on the round 2 database.
