First placement at one lane
===========================

Run ``int-place``: ``make place BUILD=build/int`` at commit f0ed4e4 (the RTL of dc20d6f), then a
timing report at the slow corner with ideal clocks and placement parasitics, read with the func
constraints.

Floorplan and placement
-----------------------

The floorplan script derives the outline from the synthesized cell area and the scan flip-flops'
extra area::

  floorplan: 1 lanes, die 2551.68 x 1701.00 um, core 2531.52 x 1678.32 um
  floorplan: cell area 1923973 um2, scan adds 302845 um2, SRAMs with halos 651175 um2
  floorplan: utilization 61.90%, lane column 2004.5 um, channel 1533.4 um, hub 527.0 um, band 146.6 um

Fifteen core chains hold 1,472 or 1,473 flip-flops each and chain 15 the 172 ring_clk flip-flops.
The global route estimate leaves 49 gcell edges over their adjusted capacity by one track each,
all with free tracks, at 38.6% use of the routing resources.

.. image:: place.png

Timing
------

=====================================  ==========  ==========
Figure                                  Before      After
=====================================  ==========  ==========
Setup WNS, all paths (ns)               -8.81       -0.48
Setup TNS (ns)                          -138.2      -6.07
Hold WNS (ns)                           -0.68       -0.68
=====================================  ==========  ==========

Before: the scan inputs were timed in func mode against their 16 ns shift budget, which gave the
fifteen chain heads -8.81 ns. Scan data is only taken while scan_en selects it, so the func and
mbist constraints now except the setup of paths from the scan inputs (hold stays checked), and the
early sign-off run on this placement passes lock, sdc, constrained and exceptions::

  PASS  exceptions   3 of 3 items passed, 96 s
  PASS  constrained  26 of 26 items passed, 98 s
  PASS  sdc          33 of 33 items passed, 98 s

The worst setup paths now end in the first stage of a multiplier of the lane's pipeline
(``u_fpu.u_mul_product0.mid_product[24]``, -0.48 ns), which fills its whole cycle. Placement runs no
timing repair, so this is the figure before the clock tree and repair. It misses the trial
netlist's target of 5% of the period (-0.39 ns) by 0.09 ns.

The worst hold paths are the coefficient SRAM's data inputs, -0.68 ns at the slow corner, the SRAM
input hold of design review R10, which the clock tree stage repairs with delay cells.

Not run here: the clock tree, routing, extraction and sign-off timing.
