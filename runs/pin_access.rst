Pin access at the partition's edge
==================================

The top routes to the eight copies of ``vtlb_bank`` through an abstract
that blocks M1 to M6 over the partition's outline. The 239 signal pins sit
on the west edge (R0), alternating M4 (0.024 um wide) and M6 (0.032 um
wide), each 0.384 um deep, so that pins of one layer are 0.768 um apart.
The top places the copies in R0 and MY, pins facing the spine.

T23's edge violations
---------------------

T23's router kept two violations at partition edges through every pass of
the route stage and of the ECO (run T23, 8b5ac0f, its routed database and
the abstract it read)::

  violation type: Short
    srcs: net:net10895 inst:u_bank2
    bbox = (124.8530, 342.9120) - (124.9920, 342.9440) on Layer M6
  violation type: Short
    srcs: net:net10895 net:req_vpn\[62\]
    bbox = (124.8530, 342.9120) - (125.1230, 342.9440) on Layer M6
  violation type: Metal Spacing
    srcs: net:net7791 inst:u_bank0
    bbox = (76.2240, 357.4330) - (76.2480, 357.5040) on Layer M5

``net10895`` drives ``u_bank2/req_vpn[5]``, an M4 pin at y = 344.076 um. It
leaves the pin on M4 to a via at x = 125.100 um, runs down M5 to
y = 342.928 um, and then west on M6 to the M7 track at x = 124.880 um,
0.112 um inside the copy (MY, edge at x = 124.992 um), where it climbs to
M7 and runs north over the partitions to its driver. That M6 piece lies on
the M6 pin of ``req_vpn[62]``, so it is a real short between two nets of
the top, which LVS shows too, and it also lies in the obstruction.

The M5 violation is at the south edge of ``u_bank0``, 48 um from the
nearest pin. The M5 patch of a via stack of ``net7791`` ends 0.071 um below
the outline, where the wide spacing asks for 0.072 um. B8's nearest M5
shape to that edge is the end of a VSS strap, 0.517 um inside.

Holes at the pins
-----------------

By the rules, a pin inside a solid obstruction has no legal wire on it.
The kit sets ``USEMINSPACING OBS OFF``, so the obstruction counts at its
real width, and every metal layer's spacing table asks 0.072 um between
any wire and a shape 0.025 um wide or wider. That entry is larger than the
line-end spacing (0.024 um on M4, 0.032 um on M6) and the line-end
keep-outs (0.025 and 0.05 um), so the abstract now cuts a hole on the pin's
layer of the pin grown by 0.072 um (flow/bank/abstract_outline.tcl, which
reads the value from the technology). On the west edge a hole spans
x = 0 to 0.456 um and the pin's width plus 0.144 um. A wire in it must stay
0.072 um from both sides, so the top can put metal only on the pin itself,
and no wire of the partition comes within its reach. The rest of each layer
is covered by rectangles, the body first (x = 0.456 um to the east edge),
then the strips between holes. Supply pins stay under the obstruction,
since pdngen joins them with its own vias.

============  =================  =================
Layer         T23's abstract     New abstract
============  =================  =================
M1 to M3, M5  1 rectangle        1 rectangle
M4            1 rectangle        121 rectangles
M6            1 rectangle        122 rectangles
============  =================  =================

The pins need no change in the floorplan. A pin is 0.009216 um2 on M4 and
0.012288 um2 on M6, against minimum areas of 0.002 and 0.0021875 um2, and
its inner line end faces the obstruction at 0.072 um, beyond both the
line-end spacing and the keep-out. The placed and the routed partitions
give the same abstract (B8's placed and final databases, compared whole).

Pin access
----------

``make bank-pin-access`` places one copy of the abstract in a test block for
each of the eight orientations, on the top's 0.192 um grid, with a buffer
1.5 um out from each pin. It runs the detailed router's pin access, then
global routing and ten passes of detailed routing on M2 to M7, and fails on
a pin without an access point, a violation or an unrouted net. Each
orientation runs in a session of its own, since the router stops at the
first pin without access (DRT-0073). Both abstracts below are of the
124.992 um partition: T23's, and the new one written from B8's final
database. The eight sessions took 11 minutes on 3 threads, most of it in
routing MX and R180.

===========  ==========================  ==========================
Orientation  T23's abstract              New abstract
===========  ==========================  ==========================
R0           pass                        pass
MY           pass                        pass
MX           296 violations              120 violations
R180         289 violations              132 violations
R90          no access (clk)             no access (clk)
R270         no access (clk)             no access (clk)
MXR90        no access (clk)             no access (clk)
MYR90        no access (clk)             no access (clk)
===========  ==========================  ==========================

::

  PASS R0: every pin of build/b8view/vtlb_bank.lef reached, no violation
  FAIL R90: no access point for bank_R90/clk
  FAIL MX: Short on M6 at (14.9760, 31.5830) - (15.0830, 31.5850)
  PASS MY: every pin of build/b8view/vtlb_bank.lef reached, no violation

The check fails, and the six orientations that the top does not use stay
in it as misses. Turned a quarter, the pins lie across their layers'
direction and the router finds no access point on them (it stops at
``clk``), and the partition's rows would run north to south. Mirrored about
the x axis (MX and R180), the M6 pins fall 0.008 um off the top's M6
tracks, since the partition is 100.44 um tall and no origin on the grid
keeps both M4 and M6 pins on their tracks. That gives about one violation
per M6 pin. The self-test
(``bank-pin-access-broken``) covers the first pin (``clk``) with an
obstruction that reaches 0.2 um past it, and fails in R0 and MY with one M6
spacing violation each.

In R0 and MY the old abstract passes as well, so the test block does not
reproduce T23's violations. Its nets are short and the spine is empty, and
the router reaches a pin under a solid obstruction from outside the edge
without a marker. The short of ``net10895`` would stay with the new
abstract, since it lies on another net's pin, and only its marker against
the obstruction would go. The M5 violation is away from the pins and is
unchanged. Whether the holes change the router's choices at the spine
needs a top run on the new abstract.

Pin order
---------

flow/bank/vtlb_bank.pins lists the pins north to south with layer, edge and
offset along the edge (the pin's centre), written by flow/bank/pin_table.tcl
(``make bank-pin-table``) from B8's new abstract. The offsets do not depend
on the width, so the 121.728 um partition must give the same table. A copy
of B8's new abstract with its outline and obstruction bodies cut to
121.728 um matches it, and passes pin access in R0 and MY. Every
abstract the flow writes, final and early, is checked against it line for
line, and ``bank-pin-order-broken`` shows the check failing on a table with
two pins swapped. T23's final and early abstracts match the table.

Not done or not checked
-----------------------

- No top run has used the new abstract, so T23's two violations are not
  shown fixed. The M5 one would need the obstruction set back from the
  north and south edges (the partition's M5 starts 0.517 um inside), which
  this change does not do.
- The top's clock-tree stage copies only the first rectangle of each
  obstruction layer over every copy. That is now the layer's body, and the
  strips at the pin edge come from the abstract alone.
- A new abstract reaches the top's synthesis through the early views, so
  the next top build starts from synthesis.
