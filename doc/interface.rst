Tablan-VTLB interface
=====================

This document specifies what is seen at the ports and registers of ``vtlb``
and of its bank partition ``vtlb_bank``. The testbench and the reference
model are written from it. Every cycle count below is in ``clk`` cycles and
counts clock edges: a value driven in cycle *t* is sampled at the edge that
ends cycle *t*.

Top-level ports
---------------

Lane and hart signals are flat packed vectors. Lane *l* (0 to 7) of a
per-lane field of width *w* is bits ``[l*w +: w]``, and hart *h* of a
per-hart field likewise.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
clk            in   1      Core clock, 1.0 GHz
rst_n          in   1      Core reset, active low, asynchronous assert
pclk           in   1      APB clock, 200 MHz, asynchronous to ``clk``. It
                           may stop while no APB transfer is in progress
presetn        in   1      APB reset, active low, asynchronous assert
scan_en        in   1      Scan shift enable; 0 in functional mode
scan_in        in   6      Scan chain inputs
scan_out       out  6      Scan chain outputs
=============  ===  =====  ==================================================

Vector unit requests
~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
vu_req_valid       in   1      A request bundle is offered
vu_req_ready       out  1      The block takes the bundle in this cycle
vu_req_lane_valid  in   8      Lane *l* carries a request
vu_req_vpn         in   8x27   Sv39 virtual page number, VA[38:12]
vu_req_asid        in   8x9    Address-space ID of the requesting hart
vu_req_hart        in   8x3    Requesting hart
vu_req_id          in   8x4    Instruction tag
vu_req_elem        in   8x8    Element index within the instruction
vu_req_store       in   8      1 for a store (scatter), 0 for a load (gather)
=================  ===  =====  ==============================================

Vector unit responses
~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
vu_rsp_valid   out  8      Lane *l* returns a response in this cycle
vu_rsp_ppn     out  8x27   Physical page number, PA[38:12]; the request's VPN
                           when ``vu_rsp_fault`` is 1
vu_rsp_hart    out  8x3    Hart of the request
vu_rsp_id      out  8x4    Instruction tag of the request
vu_rsp_elem    out  8x8    Element index of the request
vu_rsp_fault   out  8      The translation faulted; the fault is reported on
                           the hart's fault lines
=============  ===  =====  ==================================================

Hart lines
~~~~~~~~~~

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
hart_fault_valid  out  8      Hart *h* has a fault record presented
hart_fault_id     out  8x4    Instruction tag of the record
hart_fault_elem   out  8x8    Element index of the record
hart_fault_vpn    out  8x27   Faulting virtual page number
hart_fault_cause  out  8x2    1 load page fault, 2 store page fault,
                              3 access fault (L2 error during the walk)
hart_fault_ack    in   8      Hart *h* has taken the presented record
hart_inv_valid    in   8      One-cycle pulse: hart *h* starts an invalidation
hart_inv_asid     in   8x9    ASID to invalidate
hart_inv_all      in   8      Invalidate every ASID, global entries included
hart_inv_done     out  8      One-cycle pulse: hart *h*'s invalidation is done
================  ===  =====  ===============================================

L2 walk port
~~~~~~~~~~~~

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
l2_req_valid   out  1      One-cycle pulse: a read of one 8-byte PTE
l2_req_addr    out  39     Byte address of the PTE, bits 2:0 zero
l2_req_id      out  3      Read ID, the walk slot
l2_req_credit  in   1      One-cycle pulse: the L2 returns one credit
l2_rsp_valid   in   1      One-cycle pulse: read data
l2_rsp_id      in   3      ID of the read being answered
l2_rsp_data    in   64     The PTE
l2_rsp_error   in   1      The read failed; ``l2_rsp_data`` is not used
=============  ===  =====  ==================================================

APB
~~~

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
apb_psel       in   1      APB3 select
apb_penable    in   1      APB3 enable
apb_pwrite     in   1      APB3 write
apb_paddr      in   12     Byte address; bits 1:0 are ignored
apb_pwdata     in   32     Write data
apb_prdata     out  32     Read data, valid with ``apb_pready``
apb_pready     out  1      Transfer completes
apb_pslverr    out  1      Error response, valid with ``apb_pready``
=============  ===  =====  ==================================================

Every functional input is sampled by a register at the port, and every
functional output comes straight from a register.

Translation
-----------

Request bundles
~~~~~~~~~~~~~~~

A bundle is transferred in a cycle in which ``vu_req_valid`` and
``vu_req_ready`` are both 1. Every lane with ``vu_req_lane_valid`` set is one
request, and the block takes all of them. Lanes with ``vu_req_lane_valid`` at
0 are ignored, and a bundle with no lane set is allowed and does nothing.
``vu_req_ready`` does not depend on the inputs of the same cycle and can fall
at any time.

The vector unit never has two requests outstanding with the same hart,
``vu_req_id`` and ``vu_req_elem``. It assigns ``vu_req_id`` to each hart's
instructions in program order, modulo 16, and has requests outstanding from
at most eight instructions of one hart. An instruction with a fault record
presented or pending counts among the eight until the record is
acknowledged or dropped. Instruction *a* is older than instruction *b* of
the same hart when ``(b - a) mod 16`` lies in 1 to 7.

Every hart that uses one ASID has the same root page table, since an ASID
names one address space for the whole cluster.

Bank selection
~~~~~~~~~~~~~~

The bank of a request is the XOR of the nine 3-bit groups of its VPN::

    bank = vpn[2:0] ^ vpn[5:3] ^ vpn[8:6] ^ vpn[11:9] ^ vpn[14:12]
         ^ vpn[17:15] ^ vpn[20:18] ^ vpn[23:21] ^ vpn[26:24]

Within the bank the set is ``vpn[9:3]`` (128 sets of 4 ways) and the stored
tag is ``vpn[26:10]``.

Responses
~~~~~~~~~

Each request gets exactly one response, on the lane that carried it, with its
hart, ID and element. Responses on one lane can come in any order, since a
hit passes an older miss, and there is no backpressure: the vector unit
takes every response. A response with ``vu_rsp_fault`` at 0 carries the
physical page number. For a superpage the low bits come from the VPN (bits
8:0 of the PPN for a 2 MiB page, bits 17:0 for a 1 GiB page).

A response with ``vu_rsp_fault`` at 1 carries the request's VPN on
``vu_rsp_ppn``, and the fault is taken into the hart's fault records as
"Fault records" says.

Hit latency
~~~~~~~~~~~

A request that hits, with no other traffic in the block, is answered on
``vu_rsp_valid`` in the tenth cycle after its transfer: transferred at edge
*N*, the response is driven from edge *N* + 9 and sampled at *N* + 10. The
latency is the same for every bank, and the specification's bound is 11.
A hit to a bank that also has one miss outstanding has the same latency.

Page table walk
~~~~~~~~~~~~~~~

A miss is translated by an Sv39 walk that starts at the root page number of
the hart that the walk is granted to (register ``ROOT``). Level 2 reads the
PTE at ``root*4096 + vpn[26:18]*8``, level 1 at ``ppn*4096 + vpn[17:9]*8`` and
level 0 at ``ppn*4096 + vpn[8:0]*8``, where *ppn* comes from the PTE read one
level up. PTE bits are V (0), R (1), W (2), X (3), U (4), G (5), A (6), D (7)
and the PPN in bits 36:10. PTE bits 63:37 and 9:8 are ignored.

==========================================  ================================
PTE read at level *i*                       Outcome
==========================================  ================================
V = 0, or R = 0 and W = 1                   Page fault
R = 1 or X = 1, *i* = 2, PPN[17:0] not 0    Page fault (misaligned)
R = 1 or X = 1, *i* = 1, PPN[8:0] not 0     Page fault (misaligned)
R = 1 or X = 1                              Leaf: page size by *i*
R = 0, X = 0, W = 0, *i* > 0                Pointer to level *i* - 1
R = 0, X = 0, W = 0, *i* = 0                Page fault
``l2_rsp_error`` = 1                        Access fault
==========================================  ================================

A page fault has cause 1 for a load and 2 for a store. An access fault has
cause 3. A faulting walk fills nothing, and every request waiting for it
gets a fault response. A request that joins its entry before the last of
them has been answered gets the same fault.

The entry made from a leaf is global when G is set in the leaf or in any
pointer above it. A global entry hits for a request of any ASID. Its
permission check is the same for a fill and for a later
hit:

=========  ==============================  ==================
Request    Allowed when                    Otherwise
=========  ==============================  ==================
Load       R = 1, U = 1 and A = 1          Cause 1
Store      W = 1, U = 1, A = 1 and D = 1   Cause 2
=========  ==============================  ==================

X is stored but not checked. The block never writes A or D, so software sets
them. A leaf that fails a request's permission check is still filled into
the bank. A fill takes the way of its set that already holds its page if
there is one, then an invalid way, and otherwise the way that the set's
pseudo-LRU tree points to. A way holds the page when its tag matches and its
ASID matches or either entry is global, whatever the page sizes, and any
other way that holds the page is made invalid, so a set never holds a page
twice.

The walk cache keeps up to 16 upper-level PTEs (level-2 and level-1
pointers, and 1 GiB and 2 MiB leaves), tagged by ASID and the VPN bits above
the level. A walk starts at the deepest level that the walk cache holds for
its ASID and VPN. Only results that a walk may still use are cached, so the
cache changes latency and L2 traffic but no response.

Walk fairness
~~~~~~~~~~~~~

The walk sharer has eight walk slots, one per L2 read ID. A hart holding two
or more slots is not given another while a different hart has a miss waiting
to walk. One hart alone can hold all eight. In every cycle in which a hart
has a miss waiting and no slot is free, every walk beyond the two oldest of
each other hart is stopped and its requests go back to waiting. A stopped
slot belongs to no hart, and is reused only after its outstanding L2 read
has returned. A hart's own waiting misses never stop its own walks.

Walks are granted round robin over harts, and each hart has its own round
robin over banks. A bank sends a hart's waiting misses oldest first. So once
a miss of hart *h* has its miss-merge entry, and while *h* may be granted
(it holds fewer than two slots, or no other hart waits), no other hart is
granted two walks before *h* is granted one, and *h* is granted at most
seven walks in other banks between two walks of bank *b*. The miss is then
granted before any other hart is granted 32 more walks. No bound is given
for a request that waits for a free miss-merge entry, since that wait
depends on how the traffic spreads over the banks and on the L2's latency.

Fault records
-------------

Each hart has two fault registers, the presented record and the pending
record. ``hart_fault_valid`` shows the presented record, and its fields
hold still until the hart acknowledges it. In each cycle the block takes the
faulting responses of that cycle for the hart and keeps the best of them,
where an older instruction beats a younger one and, within one instruction,
the lower element beats the higher.

============================  ================================================
Case                          Outcome
============================  ================================================
No record presented           The best new fault is presented
A record presented            The better of the pending record and the best
                              new fault is kept as pending; the other is
                              dropped
Acknowledge, pending set      Pending is presented; the best new fault, if
                              any, becomes pending
Acknowledge, pending clear    The best new fault, if any, is presented
============================  ================================================

A faulting response on ``vu_rsp`` in cycle *t* is taken into the records
at the edge that ends cycle *t*, so ``hart_fault_*`` can show it from cycle
*t* + 1. The presented record changes, or ``hart_fault_valid`` falls,
exactly two cycles after the cycle in which ``hart_fault_ack`` is 1: an
acknowledge in cycle *a* takes effect at the edge that ends cycle *a* + 1,
together with the faults of the responses in cycle *a* + 1. An acknowledge while
``hart_fault_valid`` is 0, or in the cycle right after an acknowledge that
was taken, is ignored. A dropped record is never the one that the hart must
trap on: it belongs to a younger instruction, which is replayed after the
trap, or to a higher element of an instruction already recorded.

Invalidation
------------

A hart starts an invalidation with a one-cycle pulse on ``hart_inv_valid``,
with ``hart_inv_asid``, or with ``hart_inv_all`` set to remove every ASID.
An invalidation by ASID removes the non-global entries of that ASID, and
``hart_inv_all`` removes every entry. A hart has at most one invalidation
outstanding; a pulse while its previous one is not done is ignored, and the
next one can start in the cycle of ``hart_inv_done``.
Invalidations of different harts are carried out one at a time, round
robin over the harts that have one waiting.

``hart_inv_done`` pulses once every one of the following holds:

1. every bank has cleared every matching entry, and the walk cache likewise;
2. every walk that was in flight for a matching ASID when the invalidation
   started has ended, and a stopped one has had its outstanding L2 read
   returned (such a walk is stale: it answers only the requests that were
   waiting for it when it was marked, and fills neither a bank nor the walk
   cache, and no request joins it);
3. every request that was taken before 1 and 2 held has been answered on
   ``vu_rsp_valid``.

After ``hart_inv_done`` no response carries a removed translation, and no
walk reads a page table page of the old mapping. A request taken while the
invalidation runs can get the old or the new translation. ``hart_inv_done``
has no fixed latency, since condition 3 waits for the walks of every
earlier request.

L2 credits and reads
--------------------

The block issues a read only when it holds a credit. The credit counter is
0 after reset, counts up by one for each ``l2_req_credit`` pulse and down
for each read. The L2 returns all eight credits after reset, one at most
per cycle and the first no earlier than 16 cycles after ``rst_n`` rises,
and returns one credit per read afterwards, no earlier than the read's
response. The block has at most eight reads outstanding, one per ID.
Responses come back in any order, at most one per cycle, and at most 100
cycles after the read. The L2's side of the port is reset by ``rst_n``
together with the block: it drops every read that it holds, and returns no
response to a read issued before ``rst_n`` fell.

APB registers
-------------

The registers live in the ``clk`` domain. Every transfer crosses to it and
back by a handshake, so ``apb_pready`` rises a few ``pclk`` cycles into the
access phase. With the ``clk`` side idle and no ROOT write waiting,
``apb_pready`` is 1 in the seventh or eighth ``pclk`` cycle after the setup
cycle. A read of an unmapped address returns 0 with ``apb_pslverr``
set, and a write to an unmapped or read-only address changes nothing and
sets ``apb_pslverr``.

=======  ==========  ===  ==================================================
Offset   Name        Acc  Description
=======  ==========  ===  ==================================================
0x000    ROOT0       RW   Bits 26:0: root page number of hart 0; bits
                          31:27 read 0 and ignore writes; reset 0
0x004    ROOT1..7    RW   One register per hart, to 0x01C
0x040    HITS        RW   Responses without a fault, from an entry
0x044    MISSES      RW   Responses without a fault, from a walk
0x048    WALKS       RW   Walks that ended with a PTE or a fault, stale
                          ones and ones served from the walk cache
                          included; a stopped walk counts once, when it
                          is done again
0x04C    FAULTS      RW   Responses with ``vu_rsp_fault`` set
0x060    ID          RO   0x5654_4C42
=======  ==========  ===  ==================================================

The counters are 32 bits, wrap, are reset to 0 by ``rst_n`` and take the
value written. A response is counted at the edge that ends the cycle after
it is on ``vu_rsp_valid``. A written counter takes exactly the value
written, and the responses it would count in that cycle are not counted.
ROOT registers are reset to 0 by ``rst_n``.

A write to a ROOT register takes effect only once the block has no request
outstanding. From the cycle the write reaches the ``clk`` domain,
``vu_req_ready`` is held low until every taken request has been answered;
then the register is written and ``apb_pready`` rises. Walks granted after
the write therefore use the new root, and no request taken before it uses
the new root. ``vu_req_ready`` is 0 no later than five ``pclk`` cycles after
the setup cycle begins.

Resets
------

========  ==================  ===============================================
Reset     Minimum length      What it does
========  ==================  ===============================================
rst_n     128 ``clk`` cycles  Clears the whole ``clk`` domain: requests in
                              flight are dropped without a response, fault
                              records, invalidations and counters are
                              cleared, ROOT registers go to 0, and every bank
                              entry becomes invalid. The L2 side of the walk
                              port is reset with it.
presetn   8 ``pclk`` cycles   Clears the APB side. A transfer in progress is
                              dropped; a write in it may or may not take
                              effect. ``clk`` registers keep their values.
========  ==================  ===============================================

``rst_n``'s length covers its synchronizer and distribution to the banks and
the L2's longest read of 100 cycles, so no response from before the reset can
arrive after it.

The reset reaches the logic through a synchronizer with asynchronous assert
and a tree of registers, so the ``clk`` domain enters and leaves reset a few
cycles after ``rst_n`` changes. The ports follow from that:

========================================  ======================================
Port                                      Rule
========================================  ======================================
``clk`` domain outputs                    0 from the fourth ``clk`` edge after
                                          ``rst_n`` falls until ``rst_n`` rises
``vu_req_ready``                          0 until every bank has left reset
``hart_inv_valid``, ``hart_fault_ack``    Ignored while ``rst_n`` is low; in the
                                          first eight cycles after it rises a
                                          pulse may be taken or ignored, and
                                          from the ninth every pulse is taken
``l2_req_credit``, ``l2_rsp_valid``       Ignored while ``rst_n`` is low; the
                                          first credit comes no earlier than 16
                                          cycles after ``rst_n`` rises
APB transfer                              Waits while the ``clk`` side is in
                                          reset. A transfer whose
                                          ``apb_pready`` is already 1 when
                                          ``rst_n`` falls completes, and the
                                          reset then clears what it wrote
``apb_pready``, ``apb_pslverr``           0 from the first ``pclk`` edge after
                                          ``presetn`` falls until it rises
APB transfer right after ``presetn``      Set up in the ``pclk`` cycle that
                                          ends at the first ``pclk`` edge
                                          after ``presetn`` rises, with the
                                          ``clk`` side idle, it completes
                                          exactly five ``pclk`` cycles later
                                          than the same transfer with both
                                          sides idle
========================================  ======================================

Requests that meet
------------------

==========================================  =================================
Case                                        Outcome
==========================================  =================================
Two lanes of one bundle, same bank          Served one per cycle, in any order
Two lanes of one bundle, same page          Each gets a response; if the page
                                            misses, one walk serves both
A hit and a miss to one set                 The hit is not held up by the miss
Requests to one lane from several banks     Returned one per cycle, any order
A request on a page being filled            Hit on the new entry or waits for
                                            the same walk; one walk only
A fill into a set being looked up           The lookup sees the old or the
                                            new word, never a mixture
Harts with the same ASID miss on one page   One walk, under either hart's root
Walk slots, several harts waiting           Round robin over harts among the
                                            banks' waiting misses
Invalidation against a lookup               Old or new translation; answered
                                            before ``hart_inv_done``
Invalidation against a walk or fill         The walk is stale and fills nothing
Invalidation against a waiting miss         The miss is answered, and nothing
                                            joins its entry afterwards
Two harts invalidate together               Carried out one after the other
Acknowledge in the cycle of a new fault     As the fault record table says
New fault for one hart on several lanes     Best one kept, as the table says
ROOT write with requests outstanding        Waits until they are answered
APB transfer during ``rst_n``               Waits for the reset to end
==========================================  =================================

Bank partition ports
--------------------

``vtlb_bank`` has every functional port registered inside it, and the spine
registers each port that faces a bank. All ports lie on the spine-facing
edge. Pulses last one cycle. Outputs are 0 from the fourth ``clk`` edge
after ``rst_n`` falls until it rises, and the spine holds ``rst_n`` low for
at least 128 cycles.

============================  ===  =====  ===================================
Port                          Dir  Width  Description
============================  ===  =====  ===================================
clk                           in   1      Core clock
rst_n                         in   1      Synchronized reset from the spine
scan_en                       in   1      Scan shift enable
scan_in                       in   8      Chain inputs
scan_out                      out  8      Chain outputs
req_valid                     in   1      Request from the request crossbar
req_vpn                       in   27     VPN
req_asid                      in   9      ASID
req_hart                      in   3      Hart
req_id                        in   4      Instruction tag
req_elem                      in   8      Element index
req_store                     in   1      Store
req_lane                      in   3      Lane to answer on
req_epoch                     in   1      Invalidation epoch of the request
req_credit                    out  1      Pulse: one queue entry freed
rsp_valid                     out  1      Response
rsp_ppn                       out  27     PPN, or the VPN on a fault
rsp_fault                     out  1      Fault
rsp_cause                     out  2      Fault cause
rsp_miss                      out  1      Answered from a walk
rsp_hart, rsp_id, rsp_elem    out  15     From the request
rsp_lane, rsp_epoch           out  4      From the request
rsp_credit                    in   1      Pulse: one response buffer entry
                                          in the spine freed
walk_wait                     out  8      Harts with a miss waiting to walk
walk_grant                    in   1      Pulse: walk one miss of a hart
walk_grant_hart               in   3      The hart granted
walk_req_valid                out  1      Pulse: the granted miss
walk_req_vpn                  out  27     Its VPN
walk_req_asid                 out  9      Its ASID
walk_req_hart                 out  3      The hart granted
walk_req_tag                  out  2      Miss-merge entry
fill_valid                    in   1      Pulse: a walk's result
fill_tag                      in   2      Miss-merge entry
fill_retry                    in   1      The walk was stopped; wait again
fill_stale                    in   1      Stale walk: answer, do not fill
fill_fault                    in   1      Walk fault
fill_cause                    in   2      Fault cause (1 page, 3 access);
                                          a page fault is returned as 1 or 2
                                          by each request's kind
fill_ppn                      in   27     Leaf PPN, low bits from the VPN
                                          for a superpage
fill_size                     in   2      0 4 KiB, 1 2 MiB, 2 1 GiB
fill_perm                     in   7      R W X U G A D (bit 0 is R); G is
                                          the OR down the walk
inv_valid                     in   1      Pulse: start an invalidation scan
inv_asid                      in   9      ASID
inv_all                       in   1      Every entry
inv_done                      out  1      Pulse: scan finished
============================  ===  =====  ===================================

Credits run in both directions. After reset the bank issues one
``req_credit`` pulse per queue entry (``QUEUE_DEPTH``), one per cycle, and
the spine issues ``RSP_CREDITS`` (5) ``rsp_credit`` pulses to each bank; a
sender starts with no credits and spends one per transfer. A queue entry is
freed, and its ``req_credit`` sent, when its response enters the bank's
four-entry response buffer, so ``req_credit`` can lead ``rsp_valid`` by up
to four responses.

Each bank sets ``walk_wait[h]`` while it holds a miss of hart *h* that is
neither walking nor being sent. The walk sharer grants one bank at a time
and has at most one grant outstanding per bank: after ``walk_grant`` it
waits for that bank's ``walk_req_valid``, which carries the bank's oldest
waiting miss of the granted hart. The walk's result comes back on ``fill_*``
with the same ``walk_req_tag``. A retry puts the miss back to waiting. A
stale fill answers the entry's requests from the result but writes nothing.
The bank marks its own miss-merge entries stale when ``inv_valid`` matches
them, and treats an entry as stale when either mark is set.
