1.6 GHz grade: the release 1.0 layout read at 625 ps
====================================================

Before any change for the grade, the layout of release 1.0 (run
``release-1``, commit ``052f260``, unchanged since) was timed against the
grade's constraints: ``clk_core`` at 625 ps, ``clk_cfg`` at 1250 ps, and
the grade's port budgets (west 263 ps, east 282 ps out and 254 ps in, north
360 ps, south 563 ps; the tile's own budgets at 625 ps are those plus 10 ps,
and 375 ps on the band side). Run ``read-1600`` is
``signoff run signoff/rel_tile_1600.toml --only slack`` and the same for
``padauk_rel_1600``, each with its own output folder, on the release build,
and ``flow/grade_timing.tcl`` (the flow's own timer on the routed
databases, mode ``1600_func``). ``scripts/slack_classes.py`` sorts the
sign-off's setup endpoints by path class.

Sign-off's reading
------------------

.. list-table:: ``read-1600``, setup at SS by path class (sign-off's slack check)
   :header-rows: 1

   * - class
     - level
     - worst
     - failing endpoints
     - total
   * - north in (``prb_*``, ``fab_*`` to the north band)
     - ``padauk_rel``
     - -27.5 ps
     - 192 of 208
     - -1540.1 ps
   * - south in (``axi_*`` to the register block)
     - ``padauk_rel``
     - -17.7 ps
     - 11 of 70
     - -117.1 ps
   * - register to register, ``clk_core``
     - ``rel_tile``
     - -12.4 ps
     - 96 of 10770
     - -344.8 ps
   * - register to register (top's own)
     - ``padauk_rel``
     - +12.7 ps
     - 0
     -
   * - west in, ``rel_req_ready`` out
     - ``padauk_rel``
     - +8.7 ps, +57.2 ps
     - 0
     -
   * - east out, east in
     - ``padauk_rel``
     - +34.2 ps, +41.0 ps
     - 0
     -
   * - east out, east in
     - ``rel_tile``
     - +73.3 ps, +49.7 ps
     - 0
     -
   * - band in (``rst_sync_n``, ``tok_credit``, ``rel_hold``)
     - ``rel_tile``
     - +9.5 ps
     - 0
     -

Hold did not move (it does not depend on the period): +4.9 ps at FF for the
block and +7.0 ps for the tile. The block's slack check also failed
``min_period`` on the eight tile instances (-30.5 ps), since the tile's
Liberty carries its own worst register-to-register path (655.5 ps). The
flow's own timer read -30.5 ps (tile) and -29.1 ps (block) at SS; its tile
figure includes the 40 ps that the tile's constraints add to the west and
east budgets for the block's clock offset.

Worst paths
-----------

::

    tile   -12.4 ps  u_table.g_entry[17].entry_q[15] -> u_array.s3_match[65]   (compare)
    tile   -10.3 ps  u_select.s4_hit[6] -> u_table.count[125]                   (select to table)
    block  -27.5 ps  prb_in_valid -> u_north.prb_in_ready
    block  -16.4 ps  prb_in_data[26] -> u_north.in_store[122]
    block  -17.7 ps  axi_araddr[9] -> u_regs.axi_rdata[2]

The north paths are short in logic (five gates from ``prb_in_valid`` to
``prb_in_ready``, two from ``prb_in_data`` to the store) and long in delay
cells: the worst carries an HB1 and a BUFx2 of hold repair (56 ps at SS),
and the store's inputs an HB4 or HB3 each. The register port's read path
carries three delay cells (95 ps) on ``axi_rdata[2]``. Both were laid out
at 666.7 ps, where repair could spend that slack on hold.

Plan
----

- Tile register to register: close the tile at 625 ps from synthesis on,
  with the flow's setup margin raised from 5 to 15 ps. The compare and
  select paths are 6 to 8 gates deep and met 666.7 ps with 26 ps to
  spare, so sizing and the SLVT share (16.8% of 32%) should cover 37 ps.
- North and south inputs: close the block at 625 ps, so that hold repair
  pads these inputs only as far as setup allows, and step oversized delay
  cells down where hold has slack at FF.
- No RTL change unless a path report shows one of these classes short at
  the grade's constraints after that.

The expected losses of the grade's plan were larger than the reading for the
east outputs (the block's had +34.2 ps left, not -8.5 ps) and for the tile's
register-to-register paths (-12.4 ps, not about -15 ps); the north and south
inputs came out about as expected.
