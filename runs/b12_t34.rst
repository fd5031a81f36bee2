B12 and T34: the partition signed off again, and the top's weak drivers buffered at global route
================================================================================================

The machine had been replaced since T33, and its build folder with it, so
both levels started from an empty ``build/`` at ea68802.

Legs
----

=================  ==========  =================================================================
Start (UTC)        Commit      End
=================  ==========  =================================================================
12-29 07:23        ea68802     the partition from synthesis to its views and the top to its
                               clock tree (``make -j2 NUM_CORES=8 TOP_THREADS=14
                               bank-early-views bank-final bank-views top-cts``), 08:47
12-29 08:27        ea68802     the partition's sign-off (``signoff run signoff/vtlb_bank.toml
                               -j 3 --record --out build/signoff/vtlb_bank``, the command of
                               ``make bank-signoff``, by hand beside the top), 09:12
12-29 08:49        14dab50     the top's route stage with ``repair_timing`` on global-route
                               parasitics; stopped at 09:15
12-29 09:44        529c75e     the top's route stage with weak drivers buffered
                               (``make -j2 NUM_CORES=8 TOP_THREADS=14 top-route``)
=================  ==========  =================================================================

Partition, B12
--------------

B12 came out as B11 did, to the cell: 22,839 cells, 3,350.7 um2 of cells,
3,707 flops and 16.0% SLVT. Its sign-off passes::

  SIGNOFF PASS vtlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.7 ps and hold +4.4 ps, 10.559 mW, and the figures written to
``runs/signoff.csv`` (3d4248d). The gate-level simulation took 1,160 s of
the run.

Top, T34, to its clock tree
---------------------------

T34's synthesis, floorplan, placement and tree are T33's to the cell (the
same files, at 14 threads): 78,794 cells and 9,938.5 um2 at placement with
setup met, and after the tree -43.6 ps before repair and -39.6 ps after,
with hold +22.1 ps at SS and -3.0 ps at FF.

Global route and its parasitics
-------------------------------

The global route is T33's (31 overflows), and it reads::

   slow: setup WNS -187.6 ps, TNS -35646.9 ps, hold WNS 16.1 ps
   fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -22.6 ps

Repair on these parasitics (14dab50). ``repair_timing -setup`` by sizing
found 2,009 endpoints within its 25 ps margin and printed no line after its
first in 25 minutes. A stack sample showed each move in
``GlobalRouter::updateDirtyRoutes``, with FastRoute's check of the whole
grid's overflow, so every move costs a global reroute. The stage was
stopped.

Weak drivers (529c75e). The logic cells on failing paths whose output slew
at SS is over 100 ps and whose net holds over 4 fF of wire each get a BUFx4
of their own Vt beside them, all inserted on placement estimates, then the
design is legalized and routed globally again, twice:

=====================  =======  ====================  ===========  =========
Global route           Buffers  Setup at SS           Hold at FF   Overflow
=====================  =======  ====================  ===========  =========
As routed              --       -187.6, TNS -35,647   -22.6        31
After pass 1           106      -301.6, TNS -19,270   -33.6        61
After pass 2           33       -187.3, TNS -12,844   -32.8        51
=====================  =======  ====================  ===========  =========

The first pass's -301.6 ps (and -121.1 ps at FF) sat on one endpoint that
the second pass's new global route no longer showed. The list of drivers
is in ``build/vtlb/reports/5_2_route.slack``; the T33 drivers named in its
record are on it (``_078131_`` OAI222xp33 at 210.4 ps and 9.1 fF of wire,
``_073504_`` NOR4xp25 at 502.4 ps and 12.1 fF, ``_087529_`` OAI21xp5 at
425.6 ps and 13.6 fF), with flops whose QN drives up to 41.9 fF.

Two stops on the way. ``insert_buffer`` stopped the stage on a
floating-point exception in the placer's legality check
(``Opendp::pointOffMacro``) both inside and outside an incremental global
route, until a ``detailed_placement`` had built the placer's grid in the
session. Inside an incremental global route, each insertion rerouted its
nets, as the repair did. Without the rule on wire, a trial on the tree's
database with placement parasitics buffered 115 gates and took the worst
path from -39.6 to -99.7 ps, since a gate's slew from a small load is its
own; with the rule, 30 gates and -36.7 ps (TNS from -2,113 to -1,785 ps).

Layers by resistance (fbbef28)
------------------------------

The worst paths after the two passes are no longer weak drivers. Read on
``5_2_groute.odb`` with a new global route of its own (-156.6 ps, TNS
-14,445 ps: a global route of the same database differs from run to run),
the worst endpoint, ``u_fault_regs.hart_fault_elem[32]``, ends a chain of
14 repeaters (``wire31588`` to ``wire31600``, about 31 ps each) across the
spine, and its capturing register, behind the gate
``u_fault_regs.g_hart[4].u_presented_gate``, is clocked 84 ps before the
launching ``u_fault_regs.ack_q[4]``. Of the 530 failing endpoints, 294 are
in ``u_rsp_xbar``, 117 in ``u_fault_regs``, 44 in ``u_req_xbar`` and 17 in
``u_lane_in``, whose ``vpn_q`` registers end chains of 11 to 16 repeaters;
``vu_rsp_id[28]`` is the worst output port (-145.8 ps).

The global router's layers by resistance for the tenth of nets with the
least slack were tried by hand on T34's ``5_1_cts.odb`` at 2 threads:

=========================================  ======================  ==========
Global route of T34's tree                 Setup at SS             Overflow
=========================================  ======================  ==========
As in 529c75e                              -187.6, TNS -35,647     31
``-critical_nets_percentage 10``           -187.6, TNS -35,647     31
... and ``-resistance_aware``              -151.4, TNS -29,481     31
... and the two weak-driver passes         -152.8, TNS -8,906      35, 47
=========================================  ======================  ==========

against -187.3 ps and TNS -12,844 ps for T34's two passes. fbbef28 makes
it the route stage's global route. T34 itself was routed before it.

T34 routed
----------

Detailed routing took 53 minutes at 14 threads (peak 36.1 GB), and its six
passes left 31,513, 4,407, 2,323, 70, 45, 45 and 18 violations. The route
stage's summary: 84,717 cells, 10,886.8 um2 of cells. Extracted by the
first ECO round (``reports/5_3_eco.slack``)::

   slow: setup WNS -169.0 ps, TNS -13589.4 ps, hold WNS -18.8 ps
   fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -33.7 ps
   shift slow: setup WNS 4553.8 ps, hold WNS 10.2 ps
   shift fast: setup WNS 4703.4 ps, hold WNS -18.4 ps

T33 read -237.6 ps (TNS -20,351 ps) at the same point, so the buffers after
weak drivers gained 68.6 ps on the worst path and a third of the TNS, and
made detailed routing no worse (T33: one violation left after the same six
passes; T34 18, for the ECO rounds).

The first ECO round found 558 slew and capacitance misses and 38 weak
drivers on the extracted wire, and buffered them without a stop;
``repair_design`` then inserted 201 buffers. Its sizing began at
-240.7 ps over 384 endpoints, worse than the -169.0 ps it had read before
those buffers, on the parasitics that the session keeps for the nets they
changed. The round was stopped there, and T34 with it, so that T35 routes
with fbbef28. Why the round's own reading fell by 72 ps was not examined.

T35
---

T35 was T34 from its route stage on, with fbbef28, started at 10:58 UTC
(``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff``). It ended with the working
period before any of its figures was recorded, and the machine and its
build have been replaced since, so T35 has no result.
