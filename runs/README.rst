Runs
====

Each row is one run of the flow on the full design at eight threads, with
the sign-off command at four. WNS and TNS are setup at the slow corner,
hold is the worst hold slack at the fast corner, both from the sign-off
command where it ran and from the flow's own report otherwise. Cells count
every placed instance but fill and taps. Overflow is the global router's
total, and DRC is the router's markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - clock tree and hold repair
     - +57.4
     - 0
     - +7.8
     - 284
     - not routed
     - 7,371
     - 43,658
     - r01_first_placement.rst
   * - r02
     - GDS, whole sign-off (FAIL, 23 checks passed)
     - +98.8
     - 0
     - +2.7
     - not kept
     - 0
     - 7,565
     - 46,915
     - r02_first_signoff.rst
   * - r03
     - GDS, whole sign-off (FAIL, 27 passed)
     - not kept
     - 0
     - −0.6
     - not kept
     - 0
     - not kept
     - not kept
     - r03_hold_and_drop.rst
   * - r04
     - ECO and GDS, whole sign-off (FAIL on the record alone, 28 passed)
     - +64.5
     - 0
     - +5.1
     - not kept
     - 0
     - 7,521
     - 46,006
     - r04_eco_signoff.rst
   * - r05
     - make signoff with ``--record``: SIGNOFF PASS, every own check passes
     - +64.5
     - 0
     - +5.1
     - not kept
     - 0
     - 7,521
     - 46,006
     - r05_signed_off.rst

``signoff.csv`` is generated: the sign-off command writes it in a run with
``--record`` (``make signoff SIGNOFF_OPTIONS=--record``), here run r05, and
later runs are held to its figures.
