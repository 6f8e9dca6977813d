=====================================
Trial placement and transmit lanes
=====================================

First synthesis at the planned 16 fault descriptors gave 53,741 cells (12,728
flops, 8,076 um² of standard cells). Trial synthesis at 8, 9 and 10
descriptors gave 49,405, 49,515 and 50,024 cells, so ``FAULT_DESCRIPTORS`` is
set to 10, which gives 50,024 cells (12,218 flops, 7,581 um²) and a core of
199.206 x 132.570 um.

Placement at 10 descriptors first left the transmit pins far from their
launch cells. Global placement had put the flops and XORs of each pin where
their data came from, and repair had buffered the long wires to the pins:

.. code-block:: text

   tx lane 1 fall: clock pin 626.7 to 655.0 ps, data pins 614.1 to 773.3 ps after the edge
        3   10.4  110.2  111.0  611.0 v u_tx_lane0.fall_flop[17]$_DFF_N_/QN (SDFLx1_ASAP7_75t_L)
        1    7.6   56.0   78.0  689.0 ^ _51526_/Y (XOR2x2_ASAP7_75t_L)
        1    0.8    9.8   31.3  720.3 ^ place5253/Y (BUFx6f_ASAP7_75t_L)
        1    5.4   36.8   32.7  753.0 ^ output11326/Y (BUFx2_ASAP7_75t_L)

Until the tree is built the forwarded clocks are ideal, so the tool compared
every pin with a bare core_clk edge. The placement reports now give each lane
clock the latency that its own toggling flop, XOR and port buffer give, and
judge the data pins against it. With the cells at their pins the spread from
pin to pin fell to about 2 ps, and what remained was the XOR's slow and fast
arcs and the 5% derate on both paths (setup -20.8 ps and hold -3.4 ps on the
rising edge with LVT x1 cells). The launch cells are therefore SLVT x4 flops,
XOR2x2 and a BUFx6f port buffer, and the clock pin's buffer is a BUFx2, which
puts the clock about 7 ps after the data.

Scan stitching also loaded the last falling lane flop with a hop across the
die (21 fF). Chains now run from the north through the falling flops to the
south and back through the rising flops, and flops at one x are chained in
row order.

.. table:: Placed timing at SS 0.63 V 100 C with 5% OCV, ideal clocks

   ==========================  ==================  ==================
   Figure                      Before (ps)         After (ps)
   ==========================  ==================  ==================
   tx_clk0 setup / hold        -120.7 / -4.8       -7.0 / +4.2
   tx_clk1 setup / hold        -136.7 / -13.5      -7.2 / +4.2
   core_clk setup              -48.1               -48.1
   rx_clk0, rx_clk1 setup      +43.8, +56.2        +43.8, +56.4
   cfg_clk setup               +1946.0             +1946.0
   hold, other clocks          +11.9               +11.9
   SLVT share                  0%                  1.3% (648 cells)
   ==========================  ==================  ==================

The "before" lane figures are the same reports run on the earlier placement.
Global routing of the placed design with a 0.3 layer adjustment showed no
overflow, with M2 at 48% and M3 at 46% of their tracks.

The worst core_clk paths all run inside predictor slice 0, from the held marks
through the reference decode to the P3 class register (8 endpoints, -48.1 ps),
behind a three-buffer fanout tree on the marks. Hold and clock trees were not
judged, because the clocks are ideal, and the lane window after the tree will
lose a few picoseconds more to the derate below each lane's last common
buffer.
