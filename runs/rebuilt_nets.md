# Merged nets after the release run's first route

A buffer removal merges the buffer's input and output nets. Before the
route the engine and OpenSTA time the merged net on the two start nets'
extracted networks joined at the buffer's pins. The ECO router then lays
the merged net out afresh, so its path from the driver to a far sink can be
much longer or much shorter than the joined one. This run measures how far
the routed net differs from the joined network, and it sets the
merged-net resistance factors of the specification.

The run measured the release run of pwrec 1.0 (commit `0430687`) on
imgpipe, in its work folder `build/pwrec/imgpipe` of the clean clone in
`/var/cache/jhumar-pwr/release`. Its first route took the change list
`changes.txt` (5,474 Vt changes, 131 downsizings and 1,298 removals), and
`round1/result.spef` is that route's fresh extraction. The tool was run
with the code of this commit, on one core, in 19 s and 0.6 GB, with `W` set to
that work folder:

    python3 tools/rebuilt_nets.py $W/start.spef $W/round1/result.spef $W/changes.txt \
        $W/export/func_slow/pins.tsv --out build/rebuilt_nets.tsv

## Method

The removed buffers are grouped by the union of their input and output
nets, and each group keeps the input net of its first buffer, the net whose
driver is not a removed buffer. The group's joined network is built from
the start SPEF with pwrec's own reader, buffer by buffer from the driver
outwards, as the engine builds it. The routed net is the net of the routed
SPEF that the same driver pin drives. Every sink is timed in both with the
same input pin capacitances, from the start's `func_slow` export, so the
ratio measures the wire alone. Coupling capacitors count as grounded at
their full value, as OpenSTA reads them. Path resistance is the resistance
from the driver to the sink (no measured network had a loop).

Every one of the 1,298 removed buffers was found with both its nets, and
every group's routed net was found and loads exactly the joined network's
sinks:

    rebuilt_nets: 1298 removed buffers in .../changes.txt
    rebuilt_nets: 640 merged nets in .../start.spef
    rebuilt_nets: 3705 rows written to build/rebuilt_nets.tsv
    3705 sinks of 640 merged nets measured (3702 with joined Elmore above 0.05 ps)

The groups hold one to eight buffers (270 groups of one, 178 of two, 106
of three, 79 of four, 6 of five and 1 of eight).

## Results

Ratio of routed to joined Elmore delay, over the sinks whose joined Elmore
delay is above 0.05 ps:

| sinks per net | nets | sinks | p1 | p5 | p10 | p50 | p90 | p95 | p99 |
|---|---|---|---|---|---|---|---|---|---|
| all | 640 | 3,702 | 0.27 | 0.47 | 0.58 | 0.98 | 1.54 | 1.90 | 2.75 |
| 1 to 2 | 483 | 873 | 0.27 | 0.36 | 0.45 | 0.85 | 1.39 | 1.70 | 3.18 |
| 3 to 5 | 49 | 208 | 0.46 | 0.66 | 0.73 | 1.07 | 1.79 | 1.93 | 2.21 |
| 6 to 15 | 50 | 489 | 0.30 | 0.51 | 0.67 | 0.95 | 1.40 | 1.60 | 2.16 |
| 16 to 30 | 28 | 633 | 0.17 | 0.47 | 0.59 | 0.96 | 1.34 | 1.99 | 2.23 |
| over 30 | 30 | 1,499 | 0.27 | 0.61 | 0.76 | 1.05 | 1.68 | 1.97 | 2.86 |

Growth of the Elmore delay, routed minus joined, in ps, over all 3,705
sinks:

| sinks per net | p1 | p5 | p10 | p50 | p90 | p95 | p99 |
|---|---|---|---|---|---|---|---|
| all | -18.20 | -7.33 | -4.24 | -0.03 | 9.47 | 16.91 | 46.29 |
| 1 to 2 | -4.63 | -1.83 | -1.18 | -0.05 | 0.21 | 0.47 | 1.30 |
| 3 to 5 | -3.98 | -3.41 | -2.45 | 0.74 | 10.76 | 23.44 | 43.44 |
| 6 to 15 | -7.46 | -2.74 | -1.18 | -0.11 | 1.82 | 3.12 | 9.27 |
| 16 to 30 | -35.86 | -7.75 | -5.56 | -0.39 | 4.48 | 11.30 | 22.14 |
| over 30 | -18.56 | -10.96 | -6.83 | 0.87 | 17.06 | 26.96 | 72.48 |

The largest growth is on `net1963`, the net with most of the first route's
new slew violators. Its far sink `_67321_/B` went from 65.8 ps and
1,738 ohm joined to 142.8 ps and 4,307 ohm routed. Small nets barely move
in absolute terms, while nets with many sinks can gain tens of
picoseconds at a far sink.

The late resistance factor of 2.0 and the early factor of 0.5 in the
specification come from this run's 95th and 5th percentiles (1.90 and
0.47). At 2.0, 145 of the 3,702 sinks (3.9%) are still above the factor.
At 0.5, 230 sinks (6.2%) are below it, because the early factor was
rounded up from 0.47.

## Earlier figure

The specification first quoted p95 1.91, p99 2.8 and class p95 of 1.74,
2.07, 1.53, 1.92 and 2.00. Those figures came from an earlier, uncommitted
script with a SPEF parser of its own. That script found the same 640 groups
with the same buffers and sinks, and its path resistances agree with this
run's within 0.5 ohm on every sink. Its parser put every coupling capacitor
on the node that the line names first, and OpenRCX often names the other
net's node first, so those capacitors fell outside the net. This dropped
about 11% of the wire capacitance (on the first 20,000 start nets). When the
same rule is put into a scratch copy of pwrec's reader, the tool gives the
earlier figures again (p95 1.91, p99 2.79, class p95 1.73, 2.07, 1.53, 1.92
and 2.00). The rest of the difference is six sinks whose names carry
escapes, which the script never matched to the pins table, so their pin
capacitance was left out. The script also kept every sink (its Elmore floor
was 0.0005 ps, not 0.05 ps) and took percentiles by rank. Neither changes
a figure by more than 0.01.

## Not covered

Only one route of one block was measured. The ratio is one of Elmore
delays, not of the delays that OpenSTA computes from the driver's waveform.
The pin capacitances are those of the start, so the 131 downsized cells
keep their larger input pins in both networks. No network of this run had
a resistor loop, so the tool's loop path is covered only by its unit test.
