Runs of the lookup engine
=========================

Each row is one build of the engine from its floorplan. Setup is at SS and hold
at FF; figures up to the global route are on estimated wires, later ones on
extracted wires. Overflow counts the gcell edges over the router's adjusted
capacity, every one of which still had free tracks. Area is the standard cells
and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - Turned banks 1 and 3 (`Turned banks have no pin access <01_turned_banks.rst>`_)
     - detailed route, stopped
     - +16.5 (global route)
     - 0
     - +10.1
     - 25 edges
     - 534 pins without access
     - 12,554
   * - Upright, header in the middle (`Header memory inside the logic <02_header_in_logic.rst>`_)
     - global route
     - -188.1
     - -12,340
     - +8.5
     - 2,575 edges, 9.5% of the die over full
     - not run
     - 12,676
   * - Header in the east channel (`Spine pins beside the M5 straps <03_pins_beside_straps.rst>`_)
     - detailed route, stopped
     - +20.3 (global route)
     - 0
     - +10.0
     - 9 edges
     - 31 to 67, not converging
     - 12,573
   * - Pins clear of the straps (`Band blockage against the M6 straps <04_band_blockage_spacing.rst>`_, `Routed timing read without the extraction <05_extracted_timing.rst>`_)
     - final
     - +52.2 (placement estimate)
     - 0
     - -29.9 (placement estimate)
     - 16 edges
     - 0 routed, 36 shorts to the band blockage
     - 12,538
   * - Blockage 10 nm from the straps
     - final
     - +25.1
     - 0
     - +9.7
     - 30 edges
     - 36 spacing faults to the band blockage
     - 12,540
   * - Blockage 72 nm from the straps (`Sign-off of the routed engine <06_signoff.rst>`_)
     - final, GDS, views, first sign-off
     - +27.5
     - 0
     - +6.9
     - 30 edges
     - 0
     - 12,554
   * - Node memory straps, port buffers (`Sign-off of the routed engine <06_signoff.rst>`_)
     - final, GDS, views, second sign-off
     - +18.7 (+22.2 at sign-off)
     - 0
     - +9.3 (+9.3 at sign-off)
     - 45 edges
     - 0
     - 12,535
