Trial synthesis and the lane count
==================================

Two flat synthesis runs of the whole block (``make synth``, Yosys with
``read_slang``, ASAP7 LVT at SS, ABC for delay at 1111 ps) decided
``LANES``.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - wire-free WNS at SS
   * - ``LANES`` 6 (lane RTL of 15:40)
     - 139,475
     - 30,890
     - 274
     - 19,115
     - not recorded
   * - ``LANES`` 4 (lane RTL of 16:28)
     - 106,110
     - 20,074
     - 175
     - 13,741
     - +92 ps

Yosys's own lines for the six-lane run::

   139475 1.91E+04 cells
    30890 9.01E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\edec': 19115.386020
     of which used for sequential elements: 9007.524000 (47.12%)

The plan expected about 18,700 flip-flops and 48,000 placed instances at
six lanes. A lane holds about 5,000 flip-flops (chunk FIFOs 960, output
words and queue about 1,100, fetch 1,040, parameters 770, ring 525), and
flops take 43 to 47% of the cell area. At six lanes the netlist already
sits at 1.45 times the sign-off's planned 96,000 cells, against a bar of
1.5, before any repair. We therefore set ``LANES`` to 4, the nearest
setting to the plan. No setting meets 48,000, so the placed count stays
open in ``signoff/pending``.

The ABC script was chosen on one RTL snapshot, by wire-free slack at SS:

=====================  ========  =======  ========
script                 WNS (ps)  cells    um2
=====================  ========  =======  ========
``map -B 0.9`` (used)  +92       108,605  14,175
ORFS speed             -22       100,424  13,633
Yosys default          -107      89,249   12,766
=====================  ========  =======  ========

Not checked in these runs: timing with wires, hold, and scan.
