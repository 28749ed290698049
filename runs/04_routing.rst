Global and detailed routing
===========================

Global-route overflow at the south pin channels
-----------------------------------------------

The first global routes on the trial die (192 x 144 um) overflowed 12 gcell edges, all at the tops and mouths of the
south pin channels (x 57 to 62 and 129 to 134 um, y 41 to 43 um), where demand was 109% of what detailed routing can
fill. The band just outside the mouths was 73 to 78% dense. Global placement now holds the band 6 um outside each channel
mouth to 50% density, with blockages that are removed before legalization: 3 edges. The hold buffers that a uniform SRAM
lead of 30 ps needed sat in the same channel tops, and the per-macro lead of the clock-tree record removed most of them.
The share of each layer kept back for detailed routing went from 0.25 to 0.15: 0 to 2 edges, depending on the netlist.

Buffers on every input port put the 513 ``tu_in`` buffers at their pins over the north macro row, legalization moved them
to the row ends, and their wires ran along the top edge: 35 edges over. Only inputs that meet logic now get a buffer at
the pin. The bus pins keep 4 um off the pin channels, so that no bus wire crosses a channel top. The south-east channel top
still stood at 114% of the detailed router's capacity, and the netlist of commit 7e7711b overflowed 1 edge there on the
trial die, which stopped the flow before detailed routing.

The outline was then resized to the 62% utilization of the specification (198.72 x 149.04 um, commit a460f4a): overflow
0, band density 56.3% at placement.

Detailed-route violations
-------------------------

* 10 violations, and 880 more that the router's own count left out, were all metal spacing between back-to-back macros
  that stood 0.01 to 0.02 um apart after snapping to the site grid. The floorplan now leaves 0.2 um between them: 0.
* After the resize, 40 cut-spacing violations on V6 of VSS stood at x = 166.2 um, y = 125 to 141 um, where an M7 strap
  fell on the east edge of the register file's macro grid, so that the core grid's and the macro grid's M6-M7 vias met.
  The M7 straps now move with the centred macro rows (offset 5.76 um instead of 2.4 um): 0.

=========================  ==========  ========  =========  ========  ====  ===========
Run                        Die (um)    Overflow  Setup ps   Hold ps   DRC   Utilization
=========================  ==========  ========  =========  ========  ====  ===========
first global route         192 x 144   12        +22.6      +5.5
macro gap 0.2 um           192 x 144   0         +50.1      +5.2      0     66.0%
netlist of 7e7711b         192 x 144   1         +34.2      +10.0
resized, offset 2.4        198 x 149   0         +24.4                40
resized, offset 5.76       198 x 149   0         +32.1      +11.2     0     61.7%
=========================  ==========  ========  =========  ========  ====  ===========

Setup is at SS and hold at FF, as the flow times them on its own extraction. The last row is after the ECO stage.
