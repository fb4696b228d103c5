Camera partition, slew at the macro pins (partition-place-2)
============================================================

After the angle table moved, congestion was low (113 tracks) and only one
endpoint missed setup, by 1.8 ps. That path showed the real problem: the write
data of the column buffer reach every macro of the row from one driver, with a
slew of 743 ps at the pin::

     5   72.90  283.51   86.79  339.83 ^ rebuffer5897/Y (BUFx3_ASAP7_75t_L)
                743.05  327.69  667.52 ^ u_col_buffer.u_bank1_feat_b.u_macro/wd_in[88] (fakeram7_64x256)

Synthesis joins the BIST muxes of the six column buffer wrappers, whose inputs
are equal, so one net crosses the whole 250 um row. The macros allow 227 ps
(their Liberty default), but the timer reads that default for no pin, and
``report_check_types`` showed no violation. Repair therefore left the net as
it was.

Both SDCs now set ``set_max_transition 227`` on the design, with the reason
beside it. Repair then buffers these nets and every other long one.

===================  ==================  ==================
Figure               partition-place-2   partition-place-3
===================  ==================  ==================
Setup WNS (SS)       -1.8 ps             -11.4 ps
Setup TNS (SS)       -1.8 ps             -11.4 ps
Failing endpoints    1                   1
Hold (FF, ideal)     -4.0 ps             -0.8 ps
Overflow (tracks)    113                 227
Cells placed         46,283              50,255
Utilization          66.7%               67.3%
===================  ==================  ==================

The limit costs 3,970 buffers and doubles the small overflow. The pin of the
path above now sees 149 ps. Four repair buffers still drive 0.2 to 17 ps over
the limit (``place_electrical.rpt``), for repair after the tree to take. The one failing endpoint of partition-place-3
is the MAC array's single-cycle accumulate loop, from ``load_copy[2]``
(the copy of the first-row flag at lane group 2, which chooses between a fresh
sum and the running one) through the 24-bit adder to ``accumulator[23]`` of
lane 4, 11.4 ps short with ideal clocks. That is
within the placement target of -37 ps, and the tree and repair come next.

The pin channels now hold about 900 cells, almost all BUFx2, BUFx3 and INVx1
that repair put on the macro pin nets, against about 250 before; global
placement still leaves them empty of logic.

Unchecked: the clock tree, routing and extraction, hold at FF with a real
tree, and the shift mode's timing in the flow.
