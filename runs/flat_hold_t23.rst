Flat hold of T23 against the top's sign-off
===========================================

Flat timing reads T23's top and B8's partition together, the partition
once per copy (``u_bank0`` to ``u_bank7``), from the sign-off's netlists and
SPEF. The top's own sign-off times the same top with the partition's
Liberty views in place of the copies. Since T20 flat hold has read 10 to
20 ps worse than the sign-off. T23's flat check gave -26.2 ps at FF and
-13.7 ps at SS in the functional mode (-23.9 and -12.9 ps in shift), where
the sign-off reads -4.1 ps at FF and +6.6 ps at SS.

Most of that gap was made by the flat check itself, which counted the top's
port budgets from a partition register. With that fixed, flat timing and
the sign-off agree to 0.1 ps on the worst paths inside the top. What remains is
real and smaller: the views are 3.5 to 6.0 ps optimistic on every hold path
out of a partition at FF.

Endpoints
---------

These are the flat hold endpoints that fail or come within 5 ps (ps, FF
unless named), before and after the fix to the flat check below. The path
column gives the level that launches and the level that captures. The
sign-off figures are from the top's own hold reports, which list only the
worst few paths (a dash where the path is not listed). The last column is
the top alone with the views, timed as the flow reads them (kit libraries
of the corner, the view of the corner, the top's SPEF). The functional and
shift modes give the same figures at FF for all of these.

==============================================  ==================================  =========  ============  ======  ========  =====
Endpoint                                        Startpoint                          Path       Before        Now     Sign-off  Views
==============================================  ==================================  =========  ============  ======  ========  =====
``u_bank3_scan_lockup_1/D``                     ``scan_in[3]``                      port, top  -26.2         -3.6    -3.6      -2.9
same, SS                                                                                       -13.7         +6.6    +6.6      +4.4
``u_bank2_scan_lockup_7/D``                     ``scan_in[4]``                      port, top  -15.9         over 5  +6.6      +7.3
same, SS                                                                                       +0.7          over 5  over 5    +18.8
``u_fault_regs.g_hart[6].pending[30]/SI``       ``u_fault_regs.hart_fault_id[25]``  top, top   -4.1          -4.1    -4.1      -4.1
290 others, such as ``u_lane_in.vpn_q[163]/D``  ``vu_req_vpn[163]``                 port, top  -4.6 to +5.0  over 5  over 5    +18.7
``u_rsp_xbar.g_bank[4].r3[5]/D``                ``u_bank4/u_rspbuf.rsp_elem[4]``    bank, top  +2.3          +2.3    --        +7.4
``u_rsp_xbar.g_bank[0].r3[8]/D``                ``u_bank0/u_rspbuf.rsp_elem[7]``    bank, top  +2.9          +2.9    --        +7.3
``u_rsp_xbar.g_bank[4].r3[0]/D``                ``u_bank4/u_rspbuf.rsp_epoch``      bank, top  +3.1          +3.1    --        +8.4
``u_rsp_xbar.g_bank[4].r3[25]/D``               ``u_bank4/u_rspbuf.rsp_ppn[5]``     bank, top  +4.6          +4.6    --        +9.9
``u_rsp_xbar.g_bank[5].r3[30]/D``               ``u_bank5/u_rspbuf.rsp_ppn[10]``    bank, top  +4.7          +4.7    --        +9.6
``u_rsp_xbar.g_bank[4].r3[33]/D``               ``u_bank4/u_rspbuf.rsp_ppn[13]``    bank, top  +4.9          +4.9    --        +10.1
``u_rsp_xbar.g_bank[4].r3[32]/D``               ``u_bank4/u_rspbuf.rsp_ppn[12]``    bank, top  +5.0          +5.0    --        +10.0
==============================================  ==================================  =========  ============  ======  ========  =====

The 290 others are the top's registers behind the ``vu_``, ``hart_`` and
``l2_`` inputs and ``scan_in[5]``. No endpoint inside a partition comes
within 5 ps in either mode or corner.

=============  ==========================  ==========================  =========
Mode, corner   Flat before: worst hold,    Flat now                    Sign-off
               endpoints within 5 ps       (checkout of this record)
               (failing)
=============  ==========================  ==========================  =========
func, FF       -26.2 ps, 300 (82)          -4.1 ps, 9 (2)              -4.1 ps
func, SS       -13.7 ps, 2 (1)             +6.6 ps, 0                  +6.6 ps
shift, FF      -23.9 ps, 216 (29)          -4.1 ps, 9 (2)              -4.1 ps
shift, SS      -12.9 ps, 2 (1)             +6.6 ps, 0                  +6.6 ps
=============  ==========================  ==========================  =========

The top-alone figures differ from the sign-off's on port paths by 0.7 ps at
FF and 2.2 ps at SS. The sign-off picks the register nearest the mean over
all its corners, and a one-corner session picks a neighbour
(``u_walk_sharer.slot_vpn[105]`` and ``u_rsp_xbar.g_bank[3].buffer[87]``).

Port budgets counted from a partition register
----------------------------------------------

The top's SDC sets every port budget against ``at_mean_arrival clk``, the
register nearest the mean clock arrival. The top's sign-off sees the top's
9,112 registers. The flat session also saw the partitions' 29,944, whose
clock arrives earlier (mean late arrival 263.5 ps at FF against the top's
300.6 ps), so the mean moved and flat timing counted every top port from a
partition register:

=======  ==========================================  ==========================================  ======
Corner   Flat before (early arrival)                 Sign-off and flat now                       Shift
=======  ==========================================  ==========================================  ======
FF       ``u_bank1/u_queue.entry_mmt[27]``, 237.7    ``u_rsp_xbar.g_bank[4].buffer[37]``, 260.3  22.6
SS       ``u_bank0/u_queue.entry_elem[165]``, 360.0  ``u_fault_regs.g_hart[4].pending_valid``,   20.3
                                                     380.3
=======  ==========================================  ==========================================  ======

Every path from a top input launched that much earlier, and the whole
difference on ``scan_in[3]`` is that shift (-26.2 + 22.6 = -3.6 ps). In shift
the SDC also holds ``scan_en`` at 1 while the mean is taken, which takes the
rising edge from every register behind a clock gate and drops those
registers from the mean. At FF that moved the reference 2.6 ps later before
the fix, and 8.4 ps later once the partitions were left out.

``flat_setup.tcl`` now disables the partitions' first tree cells while it
reads the SDC, and in shift holds the clock gates' SE at 0 meanwhile. The
check then counts from the sign-off's register at both corners and in both
modes, and fails if the reference lies inside a partition. The flat check
of T23 now reports::

  FLAT_TIMING: port budgets of clk count from u_rsp_xbar.g_bank[4].buffer[37]$_DFF_P_/CLK, 301.2 ps
  FLAT_TIMING func fast: WNS 0.0 ps, TNS 0.0 ps, worst hold -4.1 ps
  FLAT_TIMING func slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 6.6 ps
  FLAT_TIMING PASS: mode func, corner slow
  FLAT_TIMING shift fast: WNS 2795.8 ps, TNS 0.0 ps, worst hold -4.1 ps
  FLAT_TIMING shift slow: WNS 2715.6 ps, TNS 0.0 ps, worst hold 6.6 ps
  FLAT_TIMING PASS: mode shift, corner slow

At FF both modes still fail, on ``u_fault_regs.g_hart[6].pending[30]/SI``
and ``u_bank3_scan_lockup_1/D``, the two misses of the sign-off.

Setup on the port paths moves with the reference. It stays
met, and the shift mode's worst setup at SS goes from 2742.1 to 2715.6 ps.

The views on the partition outputs
----------------------------------

On every hold path from a partition output within 15 ps at FF (251 paths,
``rsp_*``, ``walk_*``, ``inv_done`` and ``scan_out``) the top with the views
reads 3.5 to 6.0 ps more slack than flat timing, 4.8 ps on average. The
capture side is the same in both, to the CRPR credit (283.14 ps and
-12.45 ps on ``u_rsp_xbar.g_bank[4].r3[5]``). The launch arrives 5.2 ps
later through the view.

We checked each candidate on T23 at FF:

=============================  ===================================================  ===============
Candidate                      Finding                                              Effect
=============================  ===================================================  ===============
Clock pin load and arc         same capture clock and CRPR in both sessions; the    none seen
                               view's clk pin carries 8.2 fF
Clock-to-output arcs           the view's arc is the latest arrival at nominal;     3.5 to 6.0 ps
                               the earliest is lower (below)                        optimistic
Hold arcs at the inputs        in hold, flat 53.8 to 98.6 ps, views 64.5 to         8.4 to 11.0 ps
                               108.1 ps                                             optimistic
CRPR across the boundary       -12.45 ps in both on the worst path                  none
Partition's own hold           no endpoint inside a partition within 5 ps           none
=============================  ===================================================  ===============

OpenSTA's ``write_timing_model`` writes one clock-to-output arc per output,
from the latest arrival, and sets the SDC's derates aside while it builds
the model. At nominal the latest and earliest arrivals still differ,
because every ASAP7 input pin has a capacitance range (the A pin of
``BUFx12_ASAP7_75t_L`` is 1.107 to 1.392 fF) and the latest arrival takes
the top of each range through the partition's clock tree and output stage.
On B8 at FF, with the partition SDC's 4 fF load, ``rsp_elem[4]`` rises at
185.2 ps at the latest and at 178.7 ps at the earliest, at nominal, and the
view's table gives 184.8 ps. The top derates the arc by 5%, to 175.6 ps,
where the real earliest arrival with the same derate is 169.8 ps. Over B8's 111 outputs, the
earliest derated arrival is 0.911 to 0.926 of the view's arc at FF and 0.907
to 0.923 at SS, where the top assumes 0.95.

Flat timing shows that the views need 6.0 ps more hold margin at FF on the
paths out of a partition (T23, the ``scan_out`` paths). The partition's own
hold margin does not reach them, because the shortfall is in the arc that
the top reads and not in any check of the partition. The fix belongs where
the views are read. The top's SDCs (``constraints/vtlb.func.sdc`` and
``constraints/vtlb.shift.sdc``) should take 10% early on the views, like
the SRAM, beside its derate::

  # The partition's views hold one clock-to-output arc per output, the latest
  # arrival at nominal with every pin at the top of its capacitance range.
  # The earliest arrival is 7.4 to 9.4% below it (B8), so the views take 10%
  # early, like the SRAM.
  if {[llength [get_lib_cells -quiet */vtlb_bank]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */vtlb_bank]
  }

The early cell derate changes only the views' clock-to-output arcs. Setup,
the hold checks at the partition inputs and flat timing (where no such lib
cell exists) are left as they are. In the top-alone session at FF this
derate leaves the view 3.0 to 6.4 ps below flat on all 251 paths (0.91
gives 1.2 to 4.5 ps below), and three partitions' worst output hold goes
below zero (``u_bank0`` -1.9, ``u_bank2`` -0.4 and ``u_bank4`` -1.8 ps),
which the top's hold repair must then fix. The views' hold arcs at the
partition inputs are optimistic too, by 8.4 to 11.0 ps, but those paths have
at least 53.8 ps in flat timing, and the early derate does not cover them.

Drivers without parasitics
--------------------------

The flat check failed on any driver without parasitics. On T23 all 53 such
drivers have no load: the unread inputs ``apb_paddr[1:0]``,
``l2_rsp_data[63:37]`` and ``l2_rsp_data[9:8]``, fourteen top clock leaf
buffers without registers (``clkbuf_leaf_*_clk``) and the unused TIELO
``_36633_`` in each partition. The check now lists a driver whose net has
no load as accepted and fails on a loaded net without parasitics, so T23
goes from 53 failing drivers to none. The self-test
``flat-timing-loaded-selftest`` must fail on the loaded input ``d`` of
``tests/cases/flat_loaded_open`` and accept its unread bus ``spare[1:0]``.

Not checked
-----------

The proposed derate was tried only in the top-alone session, not in the
top's hold repair or in the sign-off, and the extra hold buffers it would
cost are not known. TT was not timed. The views' input hold arcs were
compared only through each partition's worst path. The flat check reads
the newest SIMPLE release at FF (250407) where the flow reads 211120; on
the port paths compared here the two sessions agree to 0.01 ps, and no
other path was compared.
