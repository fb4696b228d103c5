Camera partition, global route overflow (partition-grt-1)
=========================================================

The placed design of partition-place-7 overflowed by 164 tracks in a global
route with the platform's settings (a quarter of every layer kept in hand),
116 of them on M6. The congestion picture drawn from the report
(``flow/bev_partition/congestion_picture.py``, over the macros) showed
nearly all of it in one gcell column along three macro pin edges of the ray
buffer row, ``u_ray1`` and ``u_ray3`` on their west edges and ``u_ray4`` on
its east edge, over the macro itself::

  violation type: Horizontal congestion
      comment: capacity:6 usage:8 congestion:2
      bbox = (51.3000, 34.2000) - (51.8700, 34.7700) on Layer -

Over a macro only M6 runs east and west. The nets there are write data of the
ray buffer: at 48 lanes a slice writes three macros, so macro m and macro
m + 3 take the same 256 bits, from pairs 80 to 150 um apart. These buses cross
the row at the height of the write pins, over the macros on M6, and turn down
to the pins in the gcells beside the pin edge. The read side added a smaller
share where the 512 read wires of a pair leave the foot of its channel.

We made two changes, tried at global route on the placed and the clocked
design before each full run (partition-place-8 is the placement with the
first):

- A soft placement blockage 5 um deep below the foot of each pair's channel,
  reaching 10 um under both macros (``channels.tcl``), keeps logic off the
  tracks that the read wires fan out on. A partial blockage would have been
  gentler, but the detailed placer takes it for a hard one and fails on the
  taps beneath it.
- Layer settings of our own in the hook before global routing
  (``route_layers.tcl``): a quarter of M2 and M4 in hand, a fifth of M3 and
  0.15 of M5 and M6, which carry long wires and no cell pins. Clock nets go on
  M4 to M6.

Two more ideas were tried and dropped. Region adjustments that give the M4
strip beside each pin edge its full capacity, or M5 and M6 over the macros a
smaller cut, lower the capacity there instead of raising it: with 0.15 over
the macros on M6 alone the overflow rose from 23 to 1,083 tracks. And a
smaller cut on every layer only moves the count into what detailed routing
must absorb (10.5% of the die above what it fills with ease at 0.10 on M6,
against 3.1% at 0.15).

=============================  ===========  ===========  ===========  ===========
Global route                   place-7      place-8      place-8      route-5
=============================  ===========  ===========  ===========  ===========
Mouth blockages                no           yes          yes          yes
Layer settings                 stock        stock        own          own
Overflow (tracks)              164          119          33           16
Edges short of tracks          0            0            0            0
Die above detailed fill        0.2%         0.1%         0.6%         3.3%
=============================  ===========  ===========  ===========  ===========

The place-8 columns are global routes of the placed design alone, the one
with our settings on its first version, before the pair spacing of
partition-route-1. The last column is the flow's own global route step of
partition-route-5, after the tree and repair (13 tracks in route-3, 17 in
route-4). Its 16 tracks all lie in the router's reserve, beside the pin edges
of ``u_ray1``, ``u_ray3`` and ``u_ray4``, and no gcell edge lacks a track.
Detailed routing closed with no violation in 7 s. The overflow is therefore
not zero, as the routing targets ask, and it stays open with the shared ray
write buses as its cause.

The mouth blockages moved logic, and the placed worst slack with ideal
clocks went from -15.7 ps to -44.8 ps (1,184 ps TNS, mostly MAC accumulators
and column buffer write data). Repair after the tree closes it
(partition-cts-2).
