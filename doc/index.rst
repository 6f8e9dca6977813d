===========
ROTANEV-CSE
===========

ROTANEV-CSE is the chipkill stress engine for one DDR5 subchannel of a
memory-module reliability tester. It receives every burst of the subchannel
from the interposer PHY on two read lanes, forwards it to two transmit lanes
within nine core cycles, and corrupts reads that match one of its fault
descriptors on the way. Beside that path it predicts the host decoder's outcome
for every codeword, keeps the host's correction counts and erasure marks,
checks scrub, sparing and poison writes against a shadow window, and logs
outcome records.

The block is one flat level (top module ``cse``) in ASAP7 at 1.0 GHz, about
50,000 cells and 11 SRAM macros on a planned core of 195 x 130 um. It handles
one half-burst of 320 bits per core cycle and never stalls.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release-1.0
   release-1.1
   release-1.2
   release-1.3
   release-1.4
