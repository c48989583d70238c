008 skid depth
==============

``SKID_DEPTH`` is the plan's sizing parameter, 4 planned and 2 to 8 accepted,
to be set after the first synthesis to come nearest 50,000 placed cells.
Run 005 measured one egress engine synthesized alone (RVT, SS) at 2,191 cells
with depth 2, 3,008 with 4 and 4,550 with 8, so the eight engines hold about
24,000 of the 76,658 cells at depth 4. Depth 2 would give about 70,000, the
setting nearest 50,000.

We ran the bench with depth 2 on a copy of commit b09de6f
(``signoff run signoff/waterton_dtm.toml --only design,bench`` with the top's
default changed). Ten runs passed, and line and ingress rate stayed at 100.
The latency run failed::

  27658.750 ns ERROR [R7 first beat within 60 ns] frame 261 on idle wl 1: first beat valid 382.50 ns after entry
  35833.750 ns ERROR [R7 first beat within 60 ns] frame 339 on idle wl 3: first beat valid 595.00 ns after entry
  49673.750 ns ERROR [R7 first beat within 60 ns] frame 474 on idle wl 6: first beat valid 612.50 ns after entry
  FIGURE first_beat_ns 612.50

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - cells after synthesis
     - ``first_beat_ns``
     - bench
   * - 4
     - 76,658 (run 005), 77,325 (run 007)
     - 35
     - 11 of 11 runs pass
   * - 2
     - about 70,000 (estimate from the engine alone)
     - 612.5
     - latency run fails

The block stays at depth 4. The cause of the long first beats at depth 2 was
not found in this run and stands as an open weakness of the egress engine at
the low end of the accepted range. The cell count of about 77,000 against the
plan's 50,000 comes mostly from flops (19,449 after placement, against the
plan's estimate of 13,000): the engines' head and body cell buffers alone hold
six kilobits of flops.
