# imgpipe baseline

The full-size block went through the stock ORFS flow for asap7 in two
configurations at a pixel period of 1000 ps, side by side with six cores each.
Both had all three Vts allowed, CORNERS slow and fast, a hold margin of 15 ps,
every repair step on and RECOVER_POWER at 100. They differ only in the primary
Vt, which gives the flops, the clock buffers, tie, tap and fill cells. The
sources and settings are those of commit `68cb38c` onward with the constraints
of commit `3a3f280` (`blocks/imgpipe`), rebuilt by `make imgpipe`.

## Configurations

Figures are from `pwrec`'s own judgement (fresh OpenRCX extraction with the
platform's rules, one OpenSTA process per mode and corner, the sign-off
constraints) of each `6_final.odb`.

| configuration | primary Vt | cells | std-cell area (um2) | setup WS, func SS (ps) | hold WS, FF (ps) | hold violations | TT std-cell leakage (uW) | SRAM leakage (uW) | max-slew violations SS / FF |
|---|---|---|---|---|---|---|---|---|---|
| lvt | LVT | 49,857 | 6,506.0 | +3.71 | +19.63 | 0 | 91.95 | 1,546.8 | 299 / 0 |
| rvt | RVT | 49,077 | 6,457.8 | +3.44 | +13.85 | 0 | 78.53 | 1,546.8 | 153 / 32 |

Both are hold-clean and inside the setup band: the worst setup slack is 0.3%
of the period, against a band of 10%. The test mode gives the same figures as
the func mode in both. The RVT configuration leaks 15% less and is the
baseline. It is frozen from here: `blocks/imgpipe/pwrec/full.toml` names its
database, and a change to the RTL, constraints or flow settings makes a new
baseline.

The RVT baseline holds 43,038 RVT, 1,516 LVT and 4,523 SLVT cells and the
twelve SRAMs (see `imgpipe_rvt_placement.png`, cells colored by flavor: RVT
blue, LVT green, SLVT red, SRAM grey). Cells and SRAMs fill 64% of the core.
The flow inserted 979 hold buffers after the tree and one after global
routing; power recovery resized 560 cells.

## What went wrong on the way

Four starts of the full flow were stopped before this one. The first two
stopped in the macro placer (MPL-0065, the SRAM halos did not fit at 58%
utilization) and at the tree builder (ODB-0370 on a dont-touch synchronizer
flop). The third was stopped by hand after placement timing showed port paths
ahead of the filter (`in_valid` into the stage enables, the register read
chain and the FIFO read into `out_word`), which the RTL now registers. The
fourth was stopped after sign-off's constraint checks on the reduced block
failed on the clock groups, an SRAM check derate and missing clock drivers.

The final report of this run stopped on the IR-drop analysis:

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_169_9_Right_4896/VSS at location (154.494um, 46.980um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

A few end-cap cells at the right die edge, in rows beside the SRAMs, have
their VSS pin off the grid. The database had already been written. The report
and the GDS were finished with `PWR_NETS_VOLTAGES` and `GND_NETS_VOLTAGES`
empty, which skips only that analysis; the flaw stays in the layout and is
listed in the known issues.

## Sign-off of the baseline

`signoff run signoff/imgpipe.toml --only timing,placement,routing,equiv`
(its own extraction, one OpenROAD session per mode and corner):

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 153 pins over; worst place2186/A 0.5888 ns (at most 0.32)
            fail slew/func/TT: 71 pins over; worst place2186/A 0.387 ns (at most 0.32)
            fail slew/func/FF: 32 pins over; worst _75040_/A2 0.3586 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      4 of 4 items passed
    figures: die_area_um2=24209 core_area_um2=23544 cell_area_um2=6457.8 setup_slack_ns=0.003444 hold_slack_ns=0.013845

The baseline leaves 153 slew violations at the slow corner (the test mode
gives the same), which the stock flow's repair did not clear. The bar is
relative: a result may have no more of them. signoff's power check passed
(47.37 mW under the bench's workload, of which the CORE-class instances
leak 64.24 uW and the SRAMs 1,546.8 uW) and its drc check passed on 52 of
256 windows, with 15,012 unjudged markers in 12 rules that stock blocks
break. The grid, ir, antenna and lvs checks were not run.

## Empty change list through the ECO route

The baseline replayed with an empty change list and a forced detailed route
(`pwrec replay`, the reference for the routing bar) took 12.1 minutes on 14
threads and left no router violation. Judged afresh, it meets every timing,
electrical and routing bar. Over the 5,294 timed endpoints, setup slack
moved by -1.44 to +0.19 ps at SS and -0.88 to +0.75 ps at FF, and hold slack
by -0.42 to +0.60 ps. A full reroute of an unchanged layout therefore moves
slack by under 1.5 ps here, well inside the 7 ps guard band. This is not
the guard band's own measurement, which must come from unedited endpoints
after an edited route, and which is not built yet.

## Bound on the gain

`tools/bound.py` on the pass's export of the baseline: of 6,039 LVT and SLVT
cells, 6,019 have setup slack at their outputs, over the slow scenarios,
that covers one Vt step plus the 7 ps guard band. They hold 70.8 uW of the
78.5 uW standard-cell leakage (90%), and one step would save at most 63.8
uW (81%), against the bar of 15%. Shared slack is ignored, so this bounds
the gain from above and forecasts nothing.
