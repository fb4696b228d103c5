Camera partition, scan chains and scan enable tree (partition-place-7)
======================================================================

The chains are stitched once global placement has put the flops, by
``flow/bev_partition/scan_chains.tcl``. It finds the 8,778 scan flops by their
cell, cuts the die into eight stripes from west to east with an equal share of
flops each, and orders each stripe up its west half and down its east half,
east and west in turn within bands of four rows. Both ends of every chain then
lie near the south edge, where ``scan_in`` and ``scan_out`` are::

  Scan chain 0: 1097 flops, inverted, about 1826 um of wire
  Scan chain 3: 1098 flops, not inverted, about 1920 um of wire
  Scan chain 7: 1098 flops, not inverted, about 2126 um of wire

SDFH has only QN, so each flop inverts and a chain of odd length gives its
data out inverted. ``build/bev_partition/scan/chains.txt`` holds each chain's
ports, length and inversion for the shift simulation, and ``chains_order.txt``
the flops in order. No chain may end on a synchronizer's first stage (the
register ``meta`` of a ``bev_sync``); the partition has none, and the script
moves such a flop back from the end if one ever appears. The last flop drives
``scan_out`` through a BUFx2, which keeps the wire to the pin off its
functional net.

Global placement had buffered ``scan_en`` with about 300 buffers and
inverters for its own estimates. The script takes them out and builds a tree
of its own: about 140 BUFx4f leaves over 12 um tiles, 18 BUFx8 branches over
48 um tiles and one BUFx12f root, for 8,800 SE pins (the flops and the 22
clock gates). The figures and the chain lines above are those of the final
placement (partition-route-5), whose chains the routed netlist keeps: a trace
from each ``scan_in`` through SI pins and repeaters found the same lengths
and inversions. Repair leaves the enable net alone, since the SDC holds
``scan_en`` constant.

===================  ==================  ==================
Figure               partition-place-6   partition-place-7
===================  ==================  ==================
Setup WNS (SS)       +1.9 ps             -15.7 ps
Setup TNS (SS)       0                   -18.5 ps
Hold (FF, ideal)     -3.9 ps             -8.2 ps
Overflow (tracks)    175                 164
Cells placed         48,043              47,565
===================  ==================  ==================

The new worst path is a BIST compare, ``bist_expect`` to a ``bist_fail``
register, through a net that placement had buffered twelve deep. Clocks are
ideal here and repair after the tree takes it (partition-cts-1).

Unchecked here: the shift simulation through the chains, which reads
``chains.txt`` but is not part of the layout flow. The trace of the routed
netlist was a one-off scratch check and is not kept in the flow.
