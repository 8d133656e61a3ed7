..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

=============
Table of runs
=============

Every run that decided something is listed below, newest last. Slacks are at
SS with OCV and uncertainty, from the stage reached, and are in ps. A dash
means that the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - R
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p4-gp-1
     - RTL of c31e23d
     - ``foe_port``
     - 4
     - global placement
     - -16
     - not kept
     - -
     - 0 tiles
     - -
     - 5,031
     - ``port_place_r2.rst``
   * - p4-gp-5
     - RTL of 2aae7b9
     - ``foe_port``
     - 4
     - global placement
     - 0 (+48.9)
     - 0
     - -
     - 0 tiles
     - -
     - 5,031
     - ``port_place_r2.rst``
   * - p2-gp-7
     - 793657a
     - ``foe_port``
     - 2
     - global placement
     - 0 (+75.3)
     - 0
     - -
     - 0 tiles
     - -
     - 3,660
     - ``port_place_r2.rst``
   * - t4-synth
     - RTL of 2aae7b9
     - ``foe_top``
     - 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,684 with macros
     - ``first_synthesis.rst``
   * - t2-synth
     - fc75a43
     - ``foe_top``
     - 2
     - synthesis on the placed partition's views
     - -
     - -
     - -
     - -
     - -
     - 23,492 with macros (53,871 own cells)
     - ``first_synthesis.rst``
   * - t2-fp
     - 6613f49
     - ``foe_top``
     - 2
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 7,859 cells, 38% of free core
     - ``top_floorplan_r2.rst``
   * - t2-gp-8
     - flow of the next commit
     - ``foe_top``
     - 2
     - global placement
     - -116.4
     - -27,060
     - -
     - 30% of tiles (placer estimate)
     - -
     - 8,077.5 cells, 45.1% of free core
     - this table only
