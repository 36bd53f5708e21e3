.. ---------------------------------------------------------------------------
.. floorplan.rst : outline, regions, macros, pins, grid and scan
.. ---------------------------------------------------------------------------

=========
Floorplan
=========

The link trainer is a 4:1 strip between the receive DSP on its north side
and the transmit DSP on its south side. The switched domain fills the middle
of the strip. Two always-on bands along the long edges hold the tap store
next to its pins, and an always-on column at the west holds the register
port and power control. Sixteen matrix banks sit in two rows along the long
edges, and the other five SRAMs stand in a column at the west end of the
switched region. Coordinates are in micrometres from the core's south-west
corner unless the die is named.

1. Outline
==========

The die is 4,435.20 x 1,126.44 um (4.996 mm2) with the core 10 um inside it.
The size follows from the placed area of run 06, the last layout before
the RTL freeze, at the specification's utilization. That run, in a die of
4,300 x 1,075 um sized from the unit estimates, placed at 68 %. The
derivation is given below, with areas as sign-off counts them (cells and
SRAMs, without fill).

===============================  ===============  ================================
Quantity                         Value            Source
===============================  ===============  ================================
Standard cells                   2.016 mm2        run 06, 127,626 cells
SRAM, one macro                  0.0495 mm2       416.64 x 118.78 um
SRAM, 21 macros                  1.039 mm2
Cells and SRAMs                  3.055 mm2
Utilization at RTL freeze        63 %             specification
Core area needed                 4.849 mm2        3.055 / 0.63
Core height, 4:1                 1,101.0 um       square root of 4.849 / 4
Rows                             292              next whole row, 1,103.76 um
Core width                       4,415.04 um      4 x height, 9,198 sites
Core area                        4.873 mm2        62.7 % utilization
Die                              4,435.20 x       core and 21 sites, 3 rows
                                 1,126.44 um      on each side
===============================  ===============  ================================

The rows are 3.78 um high on a 0.48 um site and start on whole rows from the
die's origin, so the core's south-west corner lies at (10.08, 11.34) um on
the die. The die is a whole number of sites wide and of rows high, so the
rows leave the same margin on opposite sides and every edge lies on the
5 nm manufacturing grid. In run 07, the first layout in this outline,
sign-off measured 62.8 % utilization (2.019 mm2 of cells and 1.039 mm2 of
SRAM over 4.873 mm2). With the RTL frozen, run 10 measured 63.0 %
(2.033 mm2 of cells), so this outline stands as the one for 63 %.

2. Regions
==========

Each region and what it holds is listed below, for a core of W x H =
4,415.2 x 1,106.44 um measured from 10 um inside the die. The places follow
from the outline: the bands are 34 um high, the west column is 80 um wide,
and 10 um gaps separate them from the switched region. The gaps hold no
rows, so the rails of the two supplies never meet.

=======================  ==================================  ======================================
Region                   Place (core)                        Contents
=======================  ==================================  ======================================
South always-on band     y 0 to 34                           feedback half of the tap store,
                                                             clamps of the south outputs
North always-on band     y 1,072.44 to 1,106.44              feed-forward half of the tap store,
                                                             switched clock gate under clk_core
West always-on column    x 0 to 80, y 34 to 1,072.44         register port, power control,
                                                             synchronizers, scan clamps
Switched region TRN      x 90 to 4,405.2, y 44 to 1,062.44   every cell of u_trainer, all SRAMs
=======================  ==================================  ======================================

The switched region is a voltage domain with a fence. Every cell of
``u_trainer`` is a member, and every other named cell of the netlist belongs
to the always-on top. Flat synthesis names its logic gates afresh, without
their path. Such a gate is always-on when it leads, through other unnamed
gates, into an always-on cell or an output port, and switched otherwise, so
that no switched cell drives the always-on domain. A gate that reads the
isolation enable is taken as a clamp, and the logic behind it stays
switched. A cell that the flow adds joins the switched domain when its
driver or every one of its loads is there, and the always-on top otherwise.
Always-on cells that the clock tree or repair drop into the region are moved
to the nearest always-on rows before each legalization, because VDD crosses
the region only on its top straps.

Each band carries 768 scan flops of 16.8 um and their 4.8 um write
multiplexers, about 16,600 um of row. Nine rows of 4,415 um (34 um) leave
a little over half of each band free for the write bus, the clock tree and
the 768 pin wires above the flops. After snapping to whole rows each band
holds eight full rows and part of a ninth.

The always-on clock gate that drives the switched tree is placed in the
north band under the clk_core pin, at the middle of the strip. A gate at
the west end would put a 4 mm trunk in front of every switched flop.

3. Macros
=========

The SRAMs are found by their master and placed by their instance names, as
listed below. Every macro's pins lie on one long edge, which faces the logic.
In R0 the pins face down, in MX up.

=============================  ==================================  =======  ================
Instances                      Place (core, lower-left)            Orient   Pins face
=============================  ==================================  =======  ================
g_bank[0] to g_bank[7]         x 710 to 4,405, top at 1,057.44     R0       lane row
g_bank[8] to g_bank[15]        same x, bottom edge at 49           MX       lane row
g_capture[0]                   x 95, top edge at 1,057.44          R0       capture1
g_capture[1]                   60 um channel below capture0        MX       capture0
u_vector_store                 midway between capture1 and 2       R0       front-end logic
g_capture[2]                   60 um channel above capture3        R0       capture3
g_capture[3]                   x 95, bottom edge at 49             MX       capture2
=============================  ==================================  =======  ================

Each wrapper's 32 read registers are fixed in the two rows next to the halo
on the pin side, each under the output pin that it samples, because the
read data leaves the macro 5.13 ns into the 6.45 ns period. Left to the
placer, a bank's register moved up to 1 mm toward the crossbar and its path
missed by 0.29 ns.

The SRAMs stand 5 um inside the switched region. The front-end column is
610 um wide, and the bank rows run from 10 um east of it to the region's
east edge. Eight banks of 416.64 um fill the 3,695.2 um of each bank row
with seven gaps of 51.7 um. Rows stop 10 um short of every macro, and row pieces under
20 um are removed, so the gaps between banks hold no cells and the routes at
their mouths stay free. Macro positions lie on the 0.48 um site grid in x
and on the 5 nm manufacturing grid in y.

4. Pins
=======

The signal pins are placed by interface and side, as listed below. North
and south pins are on Metal2, west pins on Metal3. Tap bit 16t+b carries
bit b of tap t.

=======  ====================================  =====================================
Edge     Ports                                 Place (die)
=======  ====================================  =====================================
North    rx_smp_*, rx_byte_*                   x 550 to 700, over the front-end column
North    clk_core                              x 2,217.6, the centre
North    ff_tap[0] to ff_tap[767]              x 730 to 4,405.2 in tap order, 20 um
                                               left free around clk_core
South    tx_pilot_*, tx_byte_*                 x 570 to 680
South    fb_tap[0] to fb_tap[767]              as ff_tap
West     reg_*, pwr_*, rst_*, clk_reg,         y 1,056.44 down to 70 in this order
         scan_en, test_mode, scan_in,
         scan_out
=======  ====================================  =====================================

5. Power grid
=============

The only supply pins are 15 TopMetal1 pads of 10 x 20 um at the five tap
sites of the chip's TopMetal2 grid, x_k = (2k+1)/10 of the die width. Their
centres on the die are listed below, with y_c = 563.22 um, half the die's
height.

=========  ======================  ============================
Rail       Pad centre              Straps through the pad
=========  ======================  ============================
VDD        (x_k - 40, y_c - 60)    TopMetal1, full core height
VDD_TRN    (x_k, y_c)              TopMetal1, switched region
VSS        (x_k + 40, y_c + 60)    TopMetal1, full core height
=========  ======================  ============================

The grid layers are listed below. Nothing is drawn above TopMetal1.

==========  =======  =========  ===============================================
Layer       Width    Pitch      Use
==========  =======  =========  ===============================================
Metal1      0.44     3.78       rails along the rows, each domain its own
Metal4      2.0      60         straps in both domains, cut at the SRAMs
Metal5      3.0      15.12      VDD_TRN and VSS over the switched region,
                                crossing the SRAMs' upright Metal4 supply pins
Metal5      2.0      15.12      VDD and VSS in the bands and west column
TopMetal1   10.0     110.88     VDD_TRN and VSS, one eighth of the site spacing
TopMetal1   30.0     887.04     VDD_TRN and VSS, the strap through each pad
TopMetal1   10.0     887.04     VDD, one strap per site
TopMetal1   10.0     one pair   VSS and VDD up the west column, centres at core
                                x 20 and 50, full core height
==========  =======  =========  ===============================================

At 110.88 um every VDD_TRN and VSS strap, the 30 um pad straps among
them, keeps at least 20 um from another rail's pad, and the VDD straps keep
30 um from the other two rails' pads. VDD
reaches the bands and the west column only on its own straps, which cross
the switched region without vias. The VSS straps run the full core height,
so the grounds of the two domains are joined in metal. The lower grids are
built per domain, and the TopMetal1 straps with their vias afterwards,
since a core grid is kept out of a region. Each supply net must pass
check_power_grid at the end of the grid stage and again at the finish.

Only the VDD_TRN TopMetal1 strap through each pad is fed directly. The
current reaches the other seven straps of a site, and the cells, through
the switched region's Metal5 straps, where most of the drop arises. At a
Metal5 pitch of 30.24 um the drop on VDD_TRN with every unit at its
busiest 256 cycles was 1.82 % (OpenROAD's solver, run 11). The drop map
was flat along each site and rose only 3 mV from a tap to the middle
between two taps, so no single place wanted more metal. On the run 11
placement, a pitch of 15.12 um gave 1.41 %, Metal5 straps of 4 um at the
old pitch 1.38 %, 16 TopMetal1 straps a site 1.68 % and a Metal4 pitch of
30 um 1.63 %. The Metal5 pitch was halved, since it is a single value and
the extra Metal4 straps would bring via stacks into the crowded Metal2 and
Metal3. In run 14 (commit ee62d5d) the drop with every unit at its busiest
256 cycles is 1.43 % on the same solver (0.97 % over 1,024 cycles), and
the global route's overflow rose from 24 to 100 gcell edges, none short of
tracks.

Each pad's whole current enters the grid through the one TopMetal1 strap
under it, which at 10 um spread it so little along its length that the
Metal5 straps beside the pads carried up to 1.42 times their derated
current limit with every unit at its busiest 256 cycles (record of run
23). The VDD_TRN and VSS straps through the pads are therefore 30 um wide,
with TopVia1 arrays of 35 cuts, which cut the worst Metal5 item to under
0.8 of its limit and the 256-cycle drop by a third. VDD draws under 3 mA
and keeps 10 um pad straps.

Near the taps the Metal1 rails carry a share of the current along the
rows, beside the Metal5 straps, between Via1 arrays that join them to
Metal4 through stacks of about 12 ohm (three arrays of five cuts at 20
ohm a cut). With the switched region's Metal5 at 2 um, one VDD_TRN rail
near the middle tap carried 1.063 times its derated current limit with
every unit at its busiest 256 cycles (``check-em``, record of run 30).
The grid was drawn anew on run 30's placement and solved at run 30's
power in that case:

======================================  ==============  ==============
Switched grid                           Worst VDD_TRN   Drop VDD_TRN
                                        rail
======================================  ==============  ==============
Run 30: Metal5 2 um, Metal4 2 um        1.063           0.942 %
Metal5 3 um                             0.936           0.802 %
Metal5 4 um                             0.857           0.734 %
Metal4 1 um at 30 um                    1.259           1.042 %
Metal4 2 um at 30 um, Metal5 3 um       1.087           0.767 %
Metal4 3 um, Metal5 3 um                0.906           0.759 %
Metal4 4 um, Metal5 3 um                0.869           0.737 %
======================================  ==============  ==============

A denser Metal4 raises the rails' current, since each rail then spans a
shorter length between arrays that differ in voltage. Straps of 4 um
took 40 % of Metal5's routing resource, and the global route overflowed
on 7,346 gcell edges; wider Metal4 straps widen every via stack in the
crowded Metal2 and Metal3. The switched region's Metal5 straps are
therefore 3 um wide (``region_metal5_width`` in ``flow/settings.tcl``), and
the bands and the always-on grid keep 2 um. On run 31's layout with
this grid (release 2.4.1) the worst supply item is 0.747, a VDD_TRN rail
in the 256-cycle case, and the drop in that case 0.83 % on VDD_TRN
(record of run 31).

The west column draws its VDD current from the bands, because the nearest
VDD pad lies about 400 um east of it across the switched region. The
column's Metal4 pitch leaves it a single VDD strap of 2 um, on which the
drop grew by 14 mV from the bands to the middle of the column. The
TopMetal1 pair carries that current at a twentieth of the resistance, and
the column's Metal5 straps of both rails reach it through TopVia1.

6. Scan chains
==============

Every flop is replaced by its scan twin after the floorplan, and the chains
are stitched by location after a first global placement. The chains are
listed below.

=======  ============================  ========  =========  ===============
Chain    Flops                         Clock     Supply     Length
=======  ============================  ========  =========  ===============
0        always-on, north half         clk_core  VDD        about 850
1        always-on, south half         clk_core  VDD        about 820
2        register port                 clk_reg   VDD        about 110
3 to 15  switched domain, by x slice   clk_core  VDD_TRN    at most 1,000
=======  ============================  ========  =========  ===============

The always-on clk_core flops other than the tap store join chain 0 or 1 by
their height on the die. The switched flops are cut along x into 13 slices
of equal count, and each chain snakes through 40 um columns of its slice.
A chain never ends on a synchronizer's first stage. The switched chains
leave through an always-on clamp that isolation holds low, the RTL's own
where synthesis kept it. scan_en reaches every scan-enable pin through the
buffer tree that design repair builds. The flow writes the chains, in
order, to ``build/flow/scan_chains.txt`` for the scan simulation.

7. Spare cells
==============

Spare cells let a fix after tape-out be made in metal alone. The flow
places them in groups right after the timing-driven global placement, so
that repair, the clock tree and routing see them where they stay. Each
group holds the cells below, about 249 um2 with its five tie cells at
285 um2.

=======================================  ======  =====================================
Cell                                     Count   Use in a fix
=======================================  ======  =====================================
``sg13g2_inv_1``, ``sg13g2_inv_4``       1 each  inversion, drive of a long wire
``sg13g2_buf_1``, ``sg13g2_buf_4``       1 each  delay or load of a net
``sg13g2_nand2_1``, ``sg13g2_nor2_1``    1 each  two-input logic
``sg13g2_and2_1``, ``sg13g2_or2_1``      1 each  two-input logic
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``   1 each  AND-OR and OR-AND terms
``sg13g2_mux2_1``                        1       selection
``sg13g2_xor2_1``                        1       parity, comparison
``sg13g2_sdfrbpq_1``                     2       a new register with reset
``sg13g2_tielo``                         5       holds the inputs, 7 pins each
=======================================  ======  =====================================

Every input of a spare is held low by a tie cell of its own group, so the
flops sit in reset with their clock at 0 and no spare switches. Outputs
are left open. The clock pins are off the clock tree, and a fix that takes
a spare flop joins its clock to the nearest leaf buffer of its domain's
tree. The ties and gates are marked so that repair leaves them alone. The
flops are not marked, because the clock tree builder stops at a flop that
repair may not touch.

The groups are named by their domain's path, ``u_trainer.spare_rR_cCC``
and ``u_trainer.spare_gap_K`` in the switched region and
``u_always_on.spare_{south,north,west}_K`` in the always-on rows, so that
the domain rule, the supply connection and the domain check treat them as
the cells of that domain. Their places are set as listed below.

==============  ======  ==========================================  ==========
Domain          Groups  Places                                      Reach
==============  ======  ==========================================  ==========
Switched        105     21 x 5 grid over the region, 205 x 204 um   145 um
                        pitch; a site on an SRAM moves to its
                        nearest free side
Switched gaps   7       free points beyond 145 um of every grid     145 um
                        site, one site each where it covers most
South band      15      middle of the band, 289 um pitch            146 um
North band      15      middle of the band, 289 um pitch            146 um
West column     4       middle of the column, 259 um pitch          136 um
==============  ======  ==========================================  ==========

The reach is the farthest point of the rows from a site. The grid alone
reaches 145 um only where its sites stay in place. A site moved off an SRAM
leaves the channels between SRAMs out of reach, because the channels are
too narrow to take a grid site. The gap sites are found on a 2.5 um sample
of the rows outside the SRAM halos. In the layout of this version they
stand in the channels between banks 0 and 1, 3 and 4, and 6 and 7 of each
bank row, and between capture2 and the vector store.

Every cell must lie within 150 um of a group of its own domain, measured
from the centre of the cell to the centre of the group (the mean of its
cells' centres). The 5 um between the sites' reach and this limit takes up
the shift of a group's centre from its site in legalization, which stays
under 3 um. The floorplan check fails on any cell beyond the limit. The
figures below come from the place stage of the commits named.

=====================  ======  =========  ===============  ============  ================
Placed design          Grid    Gap sites  Switched, worst  Over 150 um   Always-on, worst
=====================  ======  =========  ===============  ============  ================
Run 15 (release 1.1)   20 x 5  none       169 um           7 cells       146 um
Commit 29b4dff         20 x 5  none       163.2 um         10 cells      145.4 um
Commit adcea46         21 x 5  7          144.1 um         none          145.4 um
=====================  ======  =========  ===============  ============  ================

In run 15 the seven cells beyond 150 um stood above the north banks. The
bank halo reaches past the region's north edge, so cells there can only sit
at the top of the channels between banks, about 148 um above the grid sites
that had moved south of the banks. The worst cells of commit 29b4dff lay at
the far ends of the channels between banks 5 and 6 and between banks 14 and
15, and between capture2 and the vector store, where both grid sites of the
row had moved north of the vector store.

The spare flops do not join a scan chain. Their clock and scan inputs are
tied, so shift could not move data through them, and a chain through them
would have to be cut again by the first fix that takes one. Their faults
are outside the function until a fix uses them. The fix that takes a flop
also decides whether it joins a chain, and the scan record and shift
simulation are then rebuilt.

In run 15 the 134 groups hold 2,546 cells, 1,900 on VDD_TRN
(28,486 um2) and 646 on VDD (9,685 um2), which is 1.85% of the run's
standard-cell area (2.063 mm2). With the gap sites of commit adcea46 the
146 groups hold 2,774 cells, 2,128 on VDD_TRN (31,904 um2) and 646 on VDD,
and utilization at placement is 62.5% against 62.4% at commit 29b4dff.
Utilization is 63.1% at RTL freeze (run 11, no spares) and 63.7% with the
spares in run 15, whose cells without the spares take 62.9%.

Release 1.2 uses 14 spare cells, all in switched groups: eight
``sg13g2_buf_4`` and three ``sg13g2_inv_1`` and ``sg13g2_inv_4`` pairs, in
``spare_r0_c00``, ``_r0_c01``, ``_r0_c02`` (a ``buf_4`` and an inverter
pair each), ``_r1_c11``, ``_r2_c09``, ``_r2_c10``, ``_r2_c12`` and
``_r4_c07`` (a ``buf_4`` each). The Integration Notes list them with their
nets. Left for later fixes are 2,532 spare cells: 1,886 on VDD_TRN, in 92
whole switched groups and eight that lack the cells above, and all 646 on
VDD. Every group keeps its flops, gates and ``buf_1``.

8. Decoupling and fill
======================

After the last legalization of the route stage and before detailed
routing, the kit's ``sg13g2_decap_8`` and ``sg13g2_decap_4`` take every
free gap of four sites or more in both domains, and the one- and two-site
fill cells close each gap. Placed after routing, the decoupling cells'
Metal1 breaks the kit's spacing to the wires, which is why they come first.
Plain fill takes whatever is left after routing. A decoupling cell takes
its supply from where it stands, like fill.

The eco stage takes the sites that its repair needs from the decoupling
cells, as from fill. It records every decoupling cell, removes all of them
with the fill, legalizes the new and resized cells, and puts back each
decoupling cell whose site is still free, at its place and orientation
from the route stage. The router therefore meets no new Metal1 beside an
existing wire. ``build/flow/eco.rpt`` counts the decoupling cells that
gave up their sites.

The capacitance of each cell between VDD and VSS was measured with
``scripts/decap_capacitance.py`` (an AC analysis with the kit's device
models) and is listed below.

==================  ==========  ==========  ==========  ==========
Cell                Area (um2)  Slow (fF)   Typ. (fF)   Fast (fF)
==================  ==========  ==========  ==========  ==========
``sg13g2_decap_4``  7.26        17.07       17.92       18.62
``sg13g2_decap_8``  12.70       33.77       35.46       36.87
==================  ==========  ==========  ==========  ==========

The cells of run 15 are given below by supply, from
``build/flow/final_cells.rpt``, with the capacitance at the typical corner
(3,026 and 435 pF at the slow corner).

=========  ========  ========  ============  ===========  ============
Supply     decap_8   decap_4   Decap (um2)   Decap (pF)   Fill (um2)
=========  ========  ========  ============  ===========  ============
VDD        12,320    1,131     164,682       457          10,344
VDD_TRN    79,251    20,529    1,155,542     3,178        142,510
=========  ========  ========  ============  ===========  ============

9. Flow
=======

Each stage is a script under ``flow/`` that starts from the checkpoint of
the one before and writes its own, as listed below. ``make`` redoes a stage
when the content of one of its inputs changes. The tools that run each
stage are named in the Tools document, section 2.

==========  =====================  =======================================
Target      Script                 Checkpoint (build/flow)
==========  =====================  =======================================
floorplan   floorplan.tcl          floorplan.odb, .def, .v
pdn         pdn.tcl                pdn.odb, .def, .v
place       place.tcl              place.odb, .def, .v, place.png,
                                   scan_chains.txt, timing reports
cts         cts.tcl                cts.odb, .def, .v
route       route.tcl              route.odb, .def, .v
eco         eco.tcl                eco.odb, .def, .v, eco.rpt
metal_eco   metal_eco.tcl          metal_eco.odb, .def, .v, metal_eco.rpt
finish      finish.tcl             final.odb, .def, .v, .sdc, final.gds,
                                   final.png, final_spares.png,
                                   final_eco.png
==========  =====================  =======================================

The clock tree stage builds both trees and then moves each SRAM's clock
pin up the tree, from a buffer to that buffer's own input, while the
SRAM's inputs keep 0.5 ns more setup slack than its read paths, and by at
most three buffers (``sram_clock_gap`` and ``sram_clock_levels``). An SRAM
gives its read data 5.13 to 5.26 ns after its clock at the slow corner,
against a period of 5.80 ns, so its reads need the SRAM clocked ahead of
the registers that take them. A buffer left with no load is removed, and a
tree net that reaches an SRAM this way loses the tree's wide rule, which
the router could not keep clear of the SRAM's close pins. In release 2.0
19 SRAMs moved three buffers, and bank 8 and the vector store two (record
of run 18, section 2.1).

The route stage repairs timing on global routes. The eco stage then
repairs the routed design once more on extracted wires, with the kit's
extraction rules and the capacitance scaled to the slow and fast corners
as sign-off does. It repairs slew and load, setup and hold with the
margins of ``flow/settings.tcl``. Hold takes the clock tree stage's margin
of 0.1 ns, because the loss from global routes to extracted wires, which
the route stage's larger margin covers, is already in these figures. Cells
that the repair adds join a domain by the rule of section 2. Every other
cell is locked while the new and resized cells are legalized, so that no
cell that keeps its master moves. Each net whose pins were added, resized,
moved or joined anew loses its wires and is routed again by an incremental
global route, antenna repair and detailed route. The fill and the supply
connections are then laid again, with the decoupling cells of section 8,
and the wires extracted once more. When the
repair changes nothing, the routed design is saved as it stands and nothing
is routed again, so that the final DEF is the route stage's.

Where the rows beside an SRAM's pins are full, legalization can put the
hold buffers of those pins beyond the next SRAM, and their long wires then
take the pins over their slew limit. While any pin is over its slew or
load limit on the extracted wires, or setup or hold fails, a further pass
(at most four) mends the design and routes and extracts its changes in the
same way. It gives the net of each such pin a stronger driver until the
pin is clear of the slew margin of ``flow/settings.tcl``: a buffer or
inverter grows one drive strength a round, and any other cell gets a
``sg13g2_buf_4`` beside it that drives the net. It repairs setup and hold
only where they fail, since a repair of the whole
design would buffer the reset nets anew and pad every endpoint that meets
hold narrowly, and move hundreds of cells beside the SRAMs again.

The route stage can hand on a router violation on a net that no pass
touches, which every later detailed route then keeps. After the passes,
the nets named in the violations left lose their wires and are routed
anew, incremental global route first, at most three times, and the wires
are extracted again. A violation that names a supply net stops the stage
with an error, since its wires are not the router's to take off.

The stage's record ``build/flow/eco.rpt`` gives the passes, the cells added, resized,
removed and moved, the nets routed again and those routed anew for
violations, the router DRC and antenna
counts, and the worst setup and hold slack at each corner before and after
the repair, followed by the name of every changed cell.

The eco stage repairs setup to ``eco_setup_margin``, 0.06 ns, one percent
of the 5.80 ns period. The flow's extraction reads 2.2 % more capacitance
than sign-off's, worth up to 50 ps on the worst path of release 1.2
(record of run 17), so slack kept here stands at sign-off too. Releases
1.x repaired to 0.05 ns here.

In releases 1.1 and 1.2 the eco stage's layout was release 1.1's final
layout, and its DEF the start of the sign-off configuration's frozen
table. The metal_eco stage made release 1.2's change on it in metal alone
(section 10). In release 2.0, a new base, the metal_eco stage has no edit
and passes the eco stage's layout on unchanged, and the finish stage
checks and writes the result. ``make build/flow/base.gds``
merges the eco stage's DEF into the GDS that ``check-masks`` compares with
the final one.

``make check-floorplan`` holds the placed DEF and ``flow/settings.tcl`` to
the outline, regions, keep-outs, pins, macros, routing layers, supply pads,
scan chains and spare groups of this document, and ``make check-floorplan-selftest``
shows that it rejects two doctored placements. The second holds one spare
group and cells 149, 151 and 160 um from its centre, of which only the
last two must be reported.

10. Changes after the freeze
============================

Once the layout is frozen, a change is made on the eco stage's checkpoint
``build/flow/eco.odb``, which ``make`` rebuilds from the unchanged RTL and
scripts. The change is a script of its own on that database. A change of
RTL or tests is kept as a patch in ``eco/``, which ``make`` applies to a
copy of the sources, and the change gets a sign-off configuration of its
own with the same limits. The two kinds of change are listed below.

===========  ===========================  ===================================
Kind         What may change              What is rerun
===========  ===========================  ===================================
Metal-only   connections of cells that    incremental global route and
             are already placed           detailed route of the touched nets,
                                          finish stage, views
Functional   logic, by the patched RTL    synthesis of the patched copy,
                                          eco stage steps on the new cells,
                                          finish stage, views
===========  ===========================  ===================================

A metal-only change joins existing cells anew: the spare cells of section
7, a tie cell, an unused input or a buffer taken out of a path. The spare
is disconnected from its tie cell and wired into the logic, and a spare
flop's clock joins the nearest leaf of its domain's tree. A change that
needs more than the spares nearby puts new cells into the decoupling and
fill gaps, which changes the base layers as well, and is taken as a
functional change.

For a functional change the patched copy of the RTL is synthesized, and the
fan-in cones of the changed registers are copied into the frozen database,
where register names match and gate and net names do not. Gates left
without loads are then removed. The new cells take the eco stage's steps:
domain rule, legalization with every other cell locked, timing repair on
extracted wires, routing of the touched nets, fill and supplies. The netlist
synthesized from the patched RTL becomes the reference for equivalence.

After either kind the whole sign-off is repeated on the new layout, as are
the project's own checks (domains, clock slew, TopMetal2 spacing, all-busy
drop, scan shift, isolation and reset). The configuration's frozen table
compares the new layout with the frozen database. It holds the outline,
pins and pin order in every case, the placement and clock tree where the
change does not reach them, and the base layers for a metal-only change.

Release 1.2 is a metal-only change of this kind, made by the metal_eco
stage (``flow/metal_eco.tcl``). Its edits are a table of spare cell, the
net that now drives it and the load pins that move to its output. For each
edit the stage takes the spare's input off its tie net, joins it to the
driving net and gives its output a new net. The wires of every net that an
edit touches, the tie nets included, are taken up. Every other net is then
held as a special net, which the routers leave as it is, while an
incremental global route and a detailed route lay the touched nets. A
first version that let the router move neighbours to make room rerouted
481 nets on every routing layer from Metal2 to TopMetal1. The stage stops
with an error if any cell was added, removed, resized or moved, fill and
decoupling cells included, and its record ``build/flow/metal_eco.rpt``
gives the counts, the spares used and the slack before and after.
``make check-masks`` compares the GDS of the eco stage's layout with the
final one layer by layer and fails if any layer outside the metal stack
changed.

11. Clock gates
===============

Release 2.1 adds 125 unit clock gates (Link Trainer Specification, section
6.5) beside the switched domain's gate. After global placement the place
stage moves each unit gate to the centre of the cells that it clocks,
gates that clock only flops first and the tap store's half gates, which
clock the tap gates, after them. The switched domain's gate keeps its place
under the clk_core pin. The tree builder then builds a tree below each gate
from there. A gate is a cell of its own domain, and the domain rule of
section 2 keeps it in its region.

The gates of the layout of run 21 (commit 9949e63) are listed below by
kind, with the mean clock arrival at the gate, the mean depth of the tree
below it (arrival at its flops or gates less the arrival at the gate) and
the worst setup slack of its enable, at the slow corner on the flow's
extraction.

==============================  =====  ===================  ============  ==========  ==========  ==========
Gates                           Count  Place (core, um)     Arrival (ns)  Below (ns)  Loads       Enable
                                                                                      each        (ns)
==============================  =====  ===================  ============  ==========  ==========  ==========
Tap store half gates            2      x 2,389 and 2,607,   1.62 to 1.72  1.21        48 gates    +1.666
                                       both bands
Tap gates                       96     x 563 to 4,284,      2.81 to 2.93  0.52        16 flops    +1.151
                                       both bands
Tap store bundle gates          2      x 1,912 and 2,124    2.58 to 2.62  0.80        64 flops    +2.200
Register port gates             2      west column          2.72 to 2.80  0.57, 0.68  16, 32      +3.260
Lane gates                      14     x 1,421 to 2,953,    1.48 to 2.48  1.36        388 flops   +0.863
                                       y 325 to 688
Crossbar gate                   1      (2,702, 609)         2.09          1.38        1,408       +3.110
Pivot root gate                 1      (1,012, 420)         2.29          1.06        685         +3.240
Capture, SNR, sequencer gates   7      front-end column     2.44 to 2.94  0.55-0.85   31 to 100   +3.033
==============================  =====  ===================  ============  ==========  ==========  ==========

A gate is clocked earlier than its flops by the tree below it, so its
enable has less time than a path between flops. An enable launched by a
flop with clock arrival L must reach a gate with clock arrival C within
the period less the setup uncertainty (0.20 ns), the gate's setup (0.09
to 0.31 ns at the slow corner for the edges of this tree) and L - C. For a
lane gate, whose ``wake`` flop in train_control has the switched domain's
mean arrival of 3.07 ns, L - C is 1.06 ns and the enable's budget is
5.80 - 0.20 - 0.15 - 1.06 = 4.39 ns. For a half gate, whose enable starts
at the clamps' flops in the switched domain and at the write bits in the
bands, L - C is about 1.4 ns and the budget about 4.1 ns. The tightest
enables, the lanes and the tap gates, keep 0.86 and 1.15 ns of it.

The tap store's tap gates stand along the bands with their 16 flops, so a
tap's ``ff_tap`` or ``fb_tap`` bits leave from one leaf, and the tap
registers stay at the tree depth of their neighbours within 0.05 ns (tap
gates 0.52 ns below on average, 0.57 ns at most). The request holding
registers of the register port and the byte stream's port registers are
not gated (section 6.5 of the specification), so each port interface is
clocked from one depth of the tree.

A tree buffer that drives more than one SRAM clock after the SRAM clock
moves of section 9 is sized to ``sg13g2_buf_8``. In the first gated layout
one ``buf_2`` drove the clocks of banks 12 to 14 with a slew of 0.83 ns
against the SRAM's 0.595 ns at the slow corner, which also slowed bank 14's
read data to the worst path (+0.108 ns, record of run 21). Four buffers
were sized in the layout of run 21.
