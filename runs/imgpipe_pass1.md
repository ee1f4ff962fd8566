# imgpipe pass 1

One `pwrec run blocks/imgpipe/pwrec/full.toml` on the frozen RVT baseline,
with the code of commit `c5a67e0` and the configuration as committed in
`0805f10`, 14 threads, guard band 7 ps at both
corners, two relaxation iterations, a price of 30 pW per touched net and a
cap of 4,000 touched nets. The empty change list had been routed before the
pass, in 12.1 minutes with no router violation, as the reference for the
routing bar.

## What the pass did

The engine proposed 5,609 Vt changes, 93 downsizings and 934 buffer
removals. The OpenSTA check on the start parasitics reverted 1,515 of those
6,636 edits in five rounds. The sweep then raised the Vt of 2,461, 1,192
and 751 cells in three rounds, of which OpenSTA kept 1,786, 438 and 87. The
list came to 5,168 Vt changes, 61 downsizings and 772 removals, touching
886 nets; its Vt-only part, checked on its own, kept 5,150 of 5,168.

    pwrec: timer check round 1: 382 endpoints below their floor
    pwrec: timer check round 5: 0 endpoints below their floor
    pwrec: timer check reverted 1515 of 6636 edits
    pwrec: timer sweep round 1: 2461 of 3517 cells take a Vt step (margin 4.0 ps)
    pwrec: timer check reverted 675 of 2461 edits
    pwrec: change list: 5168 vt, 61 size, 772 remove

The routed round met every bar but one. The removals left 306 slew
violations at the slow corner against the baseline's 153:

    slew violations no more than base                       func_SS   153             306             NO
    slew violations no more than base                       test_SS   153             306             NO

The back-out reverts only edits on failing timing paths, so it had nothing
to take, and the pass delivered the Vt-only list, which keeps every wire of
the baseline.

## Result

Judged by the pass in fresh processes on fresh extraction (`pwrec compare`):

| figure | baseline | routed round 1 | delivered (Vt-only) |
|---|---|---|---|
| TT standard-cell leakage (uW) | 78.53 | 22.29 (-71.6%) | 23.07 (-70.6%) |
| SRAM leakage (uW), excluded | 1,546.8 | 1,546.8 | 1,546.8 |
| setup WNS / TNS, every mode and corner (ps) | 0 / 0 | 0 / 0 | 0 / 0 |
| worst setup slack, func SS (ps) | +3.44 | +0.74 | +24.53 |
| worst hold slack, func FF (ps) | +13.85 | +6.27 | +1.48 |
| endpoints newly failing setup | | 0 | 0 |
| hold violations, every mode and corner | 0 | 0 | 0 |
| max-slew violations SS / FF | 153 / 32 | 306 / 0 | 127 / 0 |
| capacitance / fanout violations | 0 / 0 | 0 / 0 | 0 / 0 |
| router violations (reference 0) | | 0 | wires unchanged |
| standard-cell area (um2) | 6,457.8 | 6,397.2 | 6,457.8 |
| cells R / L / SL | 43,038 / 1,516 / 4,523 | | 46,395 / 1,769 / 913 |

The delivered list moves 2,727 cells from SLVT to RVT, 971 from SLVT to
LVT and 1,024 from LVT to RVT; to buy slack for those, 340 RVT cells go to
LVT and 88 cells to SLVT.

## Time

| step | minutes |
|---|---|
| baseline judgement (cached afterwards) | 1.6 |
| extraction, library, export | 1.2 |
| engine (relaxation, recovery, removal, sweep) | 19.7 |
| OpenSTA check and sweep | 7.6 |
| replay and ECO route, round 1 | 17.2 |
| judgement, round 1 | 1.6 |
| Vt-only replay and judgement | 1.9 |
| whole pass | 52.1 |

## Redelivery and sign-off

signoff's parasitics check on the first delivery found 12,919 of 49,255
loaded nets without parasitics: the Vt-only replay had run an incremental
global route, which cleared wires that no detailed route put back. The
pass's judgement read the same incomplete parasitics and saw nothing. The
replay of a Vt-only list now swaps masters and writes the layout with no
placement or routing step (commit `8e1a773`), and the same
`changes_vt.txt` was replayed again (39 s) and judged: every bar met, with
251 drivers without parasitics as in the baseline. The figures above are
those of the redelivered database.

`signoff run signoff/imgpipe_pwrec.toml --only timing,placement,routing,equiv,frozen,power`
on the redelivered database:

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 153 pins over; worst place2186/A 0.5883 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  frozen       3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      4 of 4 items passed

The electrical check fails on exactly the baseline's 153, 71 and 32 slew
violations, which the bar allows. `make full-gds` streamed the delivered
DEF, and `signoff run ... --only drc` passed on it as on the baseline's GDS
(52 of 256 windows, the same seed), with the same 15,012 markers in 12
rules that stock blocks break and that are not judged. `tools/signoff_leakage.py` sums the
CORE-class instances of `power/instances.tsv`, whose activity comes from
the bench's workload:

| | baseline | result | change |
|---|---|---|---|
| standard cells (CORE), uW | 64.239 | 19.947 | -68.9% |
| SRAMs (BLOCK), uW | 1,546.800 | 1,546.800 | 0 |

## Not done or not met in this pass

The guard band stayed at its starting 7 ps; it was not re-measured on
unedited endpoints. The back-out does not handle electrical failures, so
the routed result's removals could not be saved. signoff's own judgement of
the delivered database is recorded below.
