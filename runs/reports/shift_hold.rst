Shift-mode hold by stagger group
================================

Written by ``checks/report_excerpts.py`` from the sign-off runs ``build/signoff/bev_partition/timing/shift``, ``build/signoff/bev_pool_eco2/timing/shift`` of run release-1.3 at commit ``b0915b1``.

Hold slack in shift mode at SS, TT and FF, with 5% OCV and 8 ps hold uncertainty, from the sign-off command's endpoint table (``sta.tsv``), checked against its path report (``hold.rpt``). Every hold endpoint counts once, with the startpoint of its worst path, so a crossing whose paths into an endpoint are all less critical than another crossing's does not show, and the endpoint counts can differ by corner (SS/TT/FF). At the top each partition is its timing view, so the paths inside a partition are in the partition's rows. Chain paths end at a scan input (an ``SI`` pin, a partition's ``scan_in`` pin or a ``scan_out`` port) or start at ``scan_in``. Other paths are the functional inputs of the flops and the clock-gate enables, which the sign-off command times in shift as well. At the top a partition pin takes its stagger group's clock, and at the partition every register is on ``shift_clk``.

bev_partition
-------------

==========================  =====  =========  =======  =======  =======  ================
Crossing                    Paths  Endpoints  SS (ps)  TT (ps)  FF (ps)  Failing SS/TT/FF
==========================  =====  =========  =======  =======  =======  ================
scan_in to shift_clk        chain  8          +32.0    +23.3    +14.7    0/0/0
within shift_clk            chain  8770       +14.7    +9.2     +7.0     0/0/0
within shift_clk            other  11716      +25.4    +17.2    +10.8    0/0/0
shift_clk to scan_out       chain  8          +81.8    +51.9    +37.3    0/0/0
other inputs to shift_clk   other  311        +36.5    +21.5    +13.0    0/0/0
shift_clk to other outputs  other  311        +76.9    +49.8    +36.9    0/0/0
==========================  =====  =========  =======  =======  =======  ================

Worst path of each row, at its worst corner:

==========================  =====  ======  ==========  ====================================================  ====================================================
Crossing                    Paths  Corner  Slack (ps)  Startpoint                                            Endpoint
==========================  =====  ======  ==========  ====================================================  ====================================================
scan_in to shift_clk        chain  FF      +14.7       ``scan_in[4]``                                        ``u_resampler.g_run[0].run_word[20]$_DFF_P_/SI``
within shift_clk            chain  FF      +7.0        ``u_ray_buffer.g_read[2].read_word[129]$_DFF_P_/QN``  ``u_ray_buffer.g_read[2].read_word[128]$_DFF_P_/SI``
within shift_clk            other  FF      +10.8       ``u_ray_writer.rw_data[102]$_DFFE_PP_/QN``            ``u_ray_buffer.u_ray0.u_macro/wd_in[102]``
shift_clk to scan_out       chain  FF      +37.3       ``u_resampler.rec_tdata[0]$_DFF_P_/QN``               ``scan_out[4]``
other inputs to shift_clk   other  FF      +13.0       ``cfg_addr[3]``                                       ``u_part_regs.request_addr[3]$_DFF_P_/D``
shift_clk to other outputs  other  FF      +36.9       ``u_resampler.rec_tdata[232]$_DFF_P_/QN``             ``rec_tdata[232]``
==========================  =====  ======  ==========  ====================================================  ====================================================

bev_pool
--------

===========================  =====  ==============  ========  ========  ========  ================
Crossing                     Paths  Endpoints       SS (ps)   TT (ps)   FF (ps)   Failing SS/TT/FF
===========================  =====  ==============  ========  ========  ========  ================
scan_in to shift_clk2        chain  16              +68.9     +49.5     +24.9     0/0/0
shift_clk0 to shift_clk1     other  622             +3396.6   +3384.8   +3379.4   0/0/0
shift_clk0 to shift_clk2     other  622             +1776.4   +1726.9   +1697.3   0/0/0
shift_clk1 to shift_clk0     chain  16              +1918.6   +1835.8   +1785.3   0/0/0
shift_clk1 to shift_clk0     other  4402            +1734.4   +1705.1   +1687.7   0/0/0
shift_clk2 to shift_clk0     other  4402            +3417.8   +3397.8   +3384.3   0/0/0
shift_clk2 to shift_clk1     chain  16              +1933.2   +1872.6   +1835.5   0/0/0
within shift_clk0            chain  18137           +33.1     +21.0     +13.6     0/0/0
within shift_clk0            other  9249/9245/9218  +40.9     +26.6     +16.1     0/0/0
shift_clk0 to scan_out       chain  16              +140.6    +97.9     +73.6     0/0/0
other inputs to shift_clk0   other  773/777/804     +27.3     +14.7     +9.0      0/0/0
other inputs to tck          other  6/6/5           +51.5     +35.7     +26.6     0/0/0
shift_clk0 to other outputs  other  317             +111.1    +79.1     +61.8     0/0/0
tck to other outputs         other  1               +10094.5  +10064.4  +10047.7  0/0/0
within tck                   other  70/70/71        +43.0     +27.6     +17.9     0/0/0
===========================  =====  ==============  ========  ========  ========  ================

Worst path of each row, at its worst corner:

===========================  =====  ======  ==========  =================================================  =============================================================
Crossing                     Paths  Corner  Slack (ps)  Startpoint                                         Endpoint
===========================  =====  ======  ==========  =================================================  =============================================================
scan_in to shift_clk2        chain  FF      +24.9       ``scan_in[12]``                                    ``u_part5/scan_in[4]``
shift_clk0 to shift_clk1     other  FF      +3379.4     ``u_regs.cfg_addr[4]$_DFFE_PP_/QN``                ``u_part1/cfg_addr[4]``
shift_clk0 to shift_clk2     other  FF      +1697.3     ``u_col_dist.gen_stage[2].main[27]$_DFF_P_/QN``    ``u_part2/col_tdata[16]``
shift_clk1 to shift_clk0     chain  FF      +1785.3     ``u_part1/scan_out[4]``                            ``u_part0/scan_in[4]``
shift_clk1 to shift_clk0     other  FF      +1687.7     ``u_part1/rec_tuser[5]``                           ``u_rec_merge.gen_fifo[1].gen_entry[3].entry[5]$_DFF_P_/D``
shift_clk2 to shift_clk0     other  FF      +3384.3     ``u_part2/rec_tdata[204]``                         ``u_rec_merge.gen_fifo[2].gen_entry[2].entry[219]$_DFF_P_/D``
shift_clk2 to shift_clk1     chain  FF      +1835.5     ``u_part5/scan_out[4]``                            ``u_part4/scan_in[4]``
within shift_clk0            chain  FF      +13.6       ``u_rec_merge.port_beat[9]$_DFFE_PP_/QN``          ``u_rec_merge.port_beat[95]$_DFFE_PP_/SI``
within shift_clk0            other  FF      +16.1       ``u_rec_merge.gen_stage[1].skid[203]$_DFF_P_/QN``  ``u_rec_merge.gen_stage[1].main[203]$_DFF_P_/D``
shift_clk0 to scan_out       chain  FF      +73.6       ``u_col_dist.gen_stage[1].skid[234]$_DFF_P_/QN``   ``scan_out[7]``
other inputs to shift_clk0   other  FF      +9.0        ``m_rec_tready``                                   ``u_rec_merge.port_beat[166]$_DFFE_PP_/D``
other inputs to tck          other  FF      +26.6       ``tms``                                            ``u_tap.state[0]$_DFF_PN1_/D``
shift_clk0 to other outputs  other  FF      +61.8       ``u_rec_merge.port_beat[243]$_DFFE_PP_/QN``        ``m_rec_tdata[225]``
tck to other outputs         other  FF      +10047.7    ``u_tap.tdo$_DFF_NN0_/QN``                         ``tdo``
within tck                   other  FF      +17.9       ``u_tap.u_status_sync.q[0]$_DFF_P_/QN``            ``u_tap.status_last[0]$_DFF_P_/D``
===========================  =====  ======  ==========  =================================================  =============================================================
