Run 01: first full run to a routed layout
=========================================

The first synthesized netlist (40,850 cells, 9,124 registers, ``OPEN_WARPS``
4) was taken through every layout stage with 8 threads, from a results folder
of its own, with the flow scripts as first written.

================================  ===========================
Stage                             Figure
================================  ===========================
Floorplan utilization             53.0%, core 215.2 x 142.6 um
Placement, ideal clocks           WNS +38.6 ps, TNS 0
After the clock tree              WNS +75.9 ps, hold +12.0 ps
Global route, repaired            WNS +56.2 ps, hold +10.4 ps
Routed, the router's extraction   setup +86.8 ps, hold +10.4 ps
Router violations                 8
================================  ===========================

The worst placed path ran from the dispatch stage's in-flight tag through the
select of the 512-bit beat multiplexer to ``warp_data``, a chain of
repair buffers on one high-fanout select.

All eight router violations were metal spacing between two pairs of macros,
quad-buffer bank 1 against bank 2 and bank 3 against the warp table::

    violation type: Metal Spacing
        srcs: inst:u_quad_buffer.gen_bank\[1\].u_bank.u_ram inst:u_quad_buffer.gen_bank\[2\].u_bank.u_ram
        bbox = (88.6540, 2.1600) - (88.6680, 48.9600) on Layer M1

The south row had too little spare width for channels, so the floorplan
placed the pairs back to back, and snapping to the site grid left them 14 nm
apart. The edge obstructions of the two macros then broke the spacing rule on
M1 to M4. The floorplan now leaves a joint as wide as the two 1 um keep-out
halos, which holds no row, and gives the rest of the spare width to the east
column.

This run's GDS and DEF went to a whole sign-off run, recorded in run 02.
