=====================
Repeatable flow runs
=====================

Two clean runs of the same commit gave two designs. final-6 and final-7 were
built from the same flow inputs, and core setup at SS read +0.7 and +5.7 ps.
A third clean run of release 1.1 read +17.1 ps, and its transmit hold at TT
failed where final-7 passed.

First stage that differs
========================

The stage databases of final-6 and final-7 were compared by checksum. They
were equal from synthesis through placement and differed from the tree stage
on:

.. code-block:: text

   stage                  final-6        final-7
   1_synth.v              3569d3de3d16   3569d3de3d16
   2_floorplan.odb        cdfb0b8276c0   cdfb0b8276c0
   3_1_global_place.odb   b47be08b7026   b47be08b7026
   3_place.odb            2323cd9f7489   2323cd9f7489
   4_cts.odb              4d009990440f   053431d72d36

The tree stage's logs were equal line for line. The DEF of the two tree
databases differed only in names: 273 feedback buffers of the transmit-lane
launch flops and the nets they drive were numbered differently, with every
cell in the same place on the same master. With the numbers stripped the two
DEFs were equal.

.. code-block:: text

   final-6   u_tx_lane0.fall_flop\[10\]$_DFF_N__fanout11635 BUFx2_ASAP7_75t_L + PLACED ( 2646 4860 ) N
   final-7   u_tx_lane0.fall_flop\[10\]$_DFF_N__fanout11634 BUFx2_ASAP7_75t_L + PLACED ( 2646 4860 ) N

Global and detailed routing take nets in name order, so the routes, and with
them the extracted timing, differed from there on.

Cause
=====

The transmit-lane clock script collects the clock pins of each lane's launch
flops and removes duplicates with ``lsort -unique`` on the database objects.
Those sort by their handle text, which holds the object's address, and the
addresses change from run to run. The feedback buffers are then inserted in
that order, and insert_buffer appends a running number to each name. The
scan stitching script pruned dead nets in the same way, by address. Its
order had not shown in any run, since the placed databases were all equal,
but it rests on the same accident.

Fix
===

Both scripts now take the objects in name order. Two tree stages run side by
side from the placed database of final-7, at the pinned eight threads, wrote:

.. code-block:: text

   before the fix (commit e63063e)   64b9bf701755   c3062ebf893e
   after the fix (commit 532ea96)    3e6791293346   3e6791293346

Two clean runs
==============

``make signoff`` ran from a clean checkout of commit 532ea96 (final-8,
signoff-8), and a second clean checkout of the same commit ran the same
stages beside it (repeat-8). Their stage databases were equal through the
tree stage, and their global-route databases held the same design (see
Global route below). The later stages of repeat-8 were not compared, since
its build folder was removed before that.

``make signoff`` then ran twice more, on another machine of the same kind,
from two clean checkouts of commit e245f65, whose flow inputs are those of
532ea96: final-9 with its sign-off run signoff-9, and repeat-9 beside it. The
two started together, and repeat-9 stopped after global route and went on
once the detailed route of final-9 had ended, so that the two detailed routes
did not share the machine. Both ran at the pinned thread counts, four threads
up to placement and eight after, beside other work that loaded the machine
to an average of 8 to 14.

.. code-block:: text

   stage                  final-8        final-9        repeat-9
   1_synth.v              3569d3de3d16   3569d3de3d16   3569d3de3d16
   2_floorplan.odb        cdfb0b8276c0   cdfb0b8276c0   cdfb0b8276c0
   3_1_global_place.odb   b47be08b7026   b47be08b7026   b47be08b7026
   3_place.odb            2323cd9f7489   2323cd9f7489   2323cd9f7489
   4_cts.odb              3e6791293346   3e6791293346   3e6791293346
   5_1_grt.odb            6bb18d9514b1   11182a311c74   64e6b1055738
   5_1_grt, DEF           `-`            b7e9c7dc477b   b7e9c7dc477b
   5_route.odb            `-`            c7e59419609e   a39a9f5277d0
   5_route, DEF           `-`            ff72718eff0c   ff72718eff0c
   6_final.odb            `-`            9c3105be37ec   4002822e8f38
   6_final.def            `-`            13a3e97d4cf6   13a3e97d4cf6
   6_final.v              `-`            be53c1d0aff5   be53c1d0aff5
   6_final.spef           `-`            73f3d0d06c27   73f3d0d06c27
   6_final.gds            `-`            f95918dd8f0c   c151c0c7007d

The checksums are the first 12 digits of each file's MD5. The SPEF was
compared without its date line. The two GDS files differ in 588 bytes, which
KLayout's layout comparison finds to be no cell, shape or instance, and the
final databases are the global-route databases' 20 bytes apart, carried
through. Everything that describes the design, from synthesis to the GDS's
layout, is therefore equal in final-9 and repeat-9, and equal to final-8 as
far as final-8 was kept.

signoff-9 read every timing, power and layout figure of signoff-8, among
them setup -0.008 ns and hold -0.01453 ns at SS, 98.192 mW and a wire length
of 5.8068e+05 um, and its clock report, cell report and lane table gave the
same figures. The sign-off run of repeat-9 gave the same value for 128 of
the 130 figures in its report and the same text for 307 of its 308 items.
The bench's simulation time differed (15.5 and 16.6 s), and so did the
mutants check with its figure: the proof of mutant 27 was cut off by the
command's processor limit in signoff-9 (29 of 30) and finished in repeat-9
(30 of 30), as the bench and mutants record explains. The own checks of
repeat-9 printed the same lines as those of final-9 (scan shift, cell
report, reset simulation, clock report and hold report), and its lane table
and floorplan picture were equal to final-9's. The part of repeat-9 from detailed
route on took 2 h 7 min of wall time, with a peak of 25.6 GB.

Global route
============

The global-route stage's databases differed in their bytes while the design
in them was the same. Their DEF, their route guides and the preferred access
point of every pin were equal, and the logs were equal line for line apart
from run times:

.. code-block:: text

   final-8    [INFO DRT-0267] cpu time = 00:20:22, elapsed time = 00:07:02, memory = 1257.75 (MB), peak = 1310.36 (MB)
   repeat-8   [INFO DRT-0267] cpu time = 00:20:00, elapsed time = 00:06:56, memory = 1257.17 (MB), peak = 1310.59 (MB)
   final-9    [INFO DRT-0267] cpu time = 00:23:40, elapsed time = 00:03:27, memory = 1257.25 (MB), peak = 1309.84 (MB)
   repeat-9   [INFO DRT-0267] cpu time = 00:23:30, elapsed time = 00:03:27, memory = 1257.65 (MB), peak = 1310.31 (MB)

The files of final-9 and repeat-9 are 66,046,146 and 66,046,126 bytes long
and differ from byte 29,405,238 on, and those of final-8 and repeat-8 were
20 bytes apart in the same way. Two global routes of the tree database of
final-8 at one thread (grt-g1 and grt-g2) wrote equal files, with the same
DEF and guides as the runs at eight threads. The difference therefore lies
in the pin access data that the router computes on eight threads before it
routes and stores in the database, in an order that follows the threads'
timing. Detailed routing computes its pin access again from the cells, and
the later databases carry the global-route data along, which is why they
too are 20 bytes apart.

The stage keeps eight threads, since pin access alone took 18 min 52 s at one
thread against 3 to 7 min at eight, and what it writes differs in no wire,
cell or guide.

Build folders
=============

Placement read its input files from build/flow whatever FLOW_DIR said, so
two builds side by side could read each other's databases. Every stage now
reads FLOW_DIR, and the floorplan check stops on a placed database that lies
outside it. ``make checks-bad`` on final-9 (run checks-bad-9) gave it a copy
of the placed database in another folder:

.. code-block:: text

   check FAIL flow_dir: /var/cache/cse-build/r9a/build/checks/foreign.odb is not under /var/cache/cse-build/r9a/build/flow

The same run saw the clock report refuse a SPEF without one clock net, and
every other own check refuse its broken input.

