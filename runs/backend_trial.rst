===========================================
First clock tree and global route (trial)
===========================================

The back-end stages (flow/cts.tcl, flow/route.tcl, flow/finish.tcl) were run
on the placed database of run place-2 (commit a3d5cf3) at four threads. The
figures below come from those runs and from scripts/clock_report.tcl, one
corner per session, with placement parasitics and no derate on the clock
figures. Detailed routing had not converged when this record was written, so
no routed figure exists yet.

The first clock-tree run stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12138 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stock read-lane trees were 176 to 234 ps deep, so the lane clocks arrived
late against the core-side launch of the scan chains, and almost every chain
link needed hold buffers. Each read-lane tree is now built by the script from
its mid-lane pin, with the FIFO entry clock gates upsized to ICGx4, and the
SRAM clock pins are detached before the tree is built and joined to the
register tree afterwards. Hold repair then needed about 8,400 buffers after
the tree and 1,227 more after global routing.

.. table:: Trial back end, SS 0.63 V 100 C and FF, functional mode (ps)

   ==================  ===========================  ============  ==========  =========
   Point               SS setup                     SS hold       FF setup    FF hold
   ==================  ===========================  ============  ==========  =========
   after the tree      core -33.1, tx -16.8         tx -5.4       tx -4.7     +6.4
   global route        core +0.35, tx -18.6         tx -7.5       tx -7.8     +9.0
   ==================  ===========================  ============  ==========  =========

Global routing left no overflow (about 31% of the tracks used). After repair
the design holds 63,092 cells with 1.6% SLVT and 9,759 um² of cell area.

.. table:: Clock trees after the tree step (scripts/clock_report.tcl)

   ==========  ===================  ========  ===================  ========  =======================
   Clock       SS insertion         SS skew   FF insertion         FF skew   Limits (specification)
   ==========  ===================  ========  ===================  ========  =======================
   core_clk    290 to 359.5         69.6      182 to 218           36.7      350, 80
   rx_clk0     63 to 166.3          10.4      36 to 98             8.4       150, 30
   rx_clk1     65 to 175.2          11.2      38 to 104            8.9       150, 30
   ==========  ===================  ========  ===================  ========  =======================

Every skew target holds at both corners and every insertion target at FF.
Insertion misses at SS on all three clocks. The core_clk register tree is about
nine buffer stages of 35 ps. The latest rx_clk sinks are the gated FIFO
entries, which are spread over 65 um, while the capture flops themselves see 63
to 75 ps, so a tighter placement of the FIFO next to the capture column is the
next fix.

The transmit-lane window misses at both corners. At SS the sum of setup and
hold slack on the worst edge is -21 ps, so moving the clock against the data
cannot close it. The cause is the difference between the rising and falling
delays of the SDFH flop's output and of the XOR, about 35 ps at SS, which the
plan's estimate did not include.

Found in the constraints and left for the next run: in functional mode the
paths from scan_in to the first flop of each chain are timed at 1 GHz (-263 ps
at SS), and in shift mode the 1 ns bound from cfg_rst_n reaches cfg_ack
through the test-mode reset bypass (-1.7 ns). Synthesis also merges the
transmit lane's rising clock flop with its helper flop, so tx_clk is launched
by the helper flop.

Not run: detailed routing to completion, fill, GDS, the ECO stage and the full
sign-off run.
