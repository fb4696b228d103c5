Camera partition, timing sign-off of the routed layout (partition-signoff-1 to -3)
=================================================================================

The timing groups of sign-off (slack, electrical and clocks) ran on the final
DEF of partition-route-2, -3 and -5, each on its own output folder. All three
passed, in func and shift mode at SS, TT and FF, with extracted parasitics and
5% OCV::

  PASS  electrical   13 of 13 items passed, 118 s
  PASS  slack        36 of 36 items passed, 118 s
  PASS  clocks       10 of 10 items passed, 361 s
  figures: period_ns=0.7407 setup_slack_ns=0.017431 hold_slack_ns=0.006169

The worst setup path of partition-signoff-3 is a ray buffer read register to
a merge run word, and the worst hold path a scan hop inside the MAC array::

  setup/func/SS  0.017431 ns, u_ray_buffer.g_read[3].read_word[80]$_DFF_P_/QN to u_resampler.g_run[3].run_word[89]$_DFF_P_/D
  hold/func/FF   0.006169 ns, u_mac_array.gen_group[5].depth_copy[3]$_DFF_P_/QN to u_mac_array.gen_group[5].gen_lane[6].product[5]$_DFF_P_/SI

==========================  ===========  ===========  ===========
Figure                      signoff-1    signoff-2    signoff-3
==========================  ===========  ===========  ===========
Layout                      route-2      route-3      route-5
Setup WNS (SS)              +19.9 ps     +15.0 ps     +17.4 ps
Hold WNS (FF)               +4.2 ps      +6.5 ps      +6.2 ps
Hold WNS (TT)               +9.4 ps                   +9.7 ps
Clock latency (SS)          223.3 ps                  267.7 ps
Clock latency (TT / FF)     166.2 / 134.4             200.0 / 161.7
Clock skew                  35.5 ps                   20.9 ps
Port register skew (SS)     13.8 ps                   12.0 ps
Clock pin slew (TT)         41.6 ps                   32.9 ps
Run time                    6 min 56 s                6 min 2 s
==========================  ===========  ===========  ===========

Hold keeps 6.2 ps at FF, inside which flat timing of the engine may lose 4 to
6 ps. Nothing failed, so no ECO stage was needed.

The timing views of the top (``make -f flow.mk views-partition``) give the
mean clock arrival at the registers as 244.5, 185.1 and 151.3 ps at SS, TT
and FF for partition-route-5, about 23, 15 and 10 ps under sign-off's figures
above. Sign-off reads the partition's SDC with its BUFx4 driving cell on
``clk``, which slows the edge into the root buffer (53.8 ps to the root's
output, against 32.5 ps with no driver), while the views are written from the
SDC without driving cells. The top drives the pin from its own tree, so the
views' figures are the ones its tree should count with.

The layout groups placement, macros, grid and routing then ran on the same
DEF (partition-signoff-4, 3 min 9 s) and passed: every cell placed and legal
and within 12.4 um of a tap, the macros on grid and matching their LEF, both
supplies fed and connected, and 0 of 61,429 signal nets open, no short, no
router violation and nothing above M6::

  figures: die_area_um2=40871 core_area_um2=39100 cell_area_um2=7869.4 wire_length_um=6.2527e+05

Unchecked here: DRC, LVS, antenna, power, IR and the other groups of the
whole run, and flat timing of the engine.
