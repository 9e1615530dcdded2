==============================================
Run 03: configuration written between tiles
==============================================

The first full testbench run on the integrated RTL (commit ``d1738de``) passed
nine of its twelve runs. ``+test=stream +seed=1`` and ``+test=apb +seed=1``
failed, and ``+test=stream +seed=3`` failed the same way::

   tile 0 (rand1) beat 19, pixel 79 (x 15, y 2): expected depth 00ffffff
   record 00000000, got depth 0037c75c record 811593c9
   TILE_SAMPLES 534 against the model's 611

The density 0xC9 lies outside the window of ``rand1`` (0x50 to 0x9F), so the
tile ran with the reset window. The tile controller took its working copy of
the configuration when the previous tile resolved, which is before the next
configuration write arrives while the core is idle. The write was then applied
one tile late.

The fix (commit ``a6bbc28``) has the working copy follow the
transferred configuration until a tile's first fill beat, and holds a
configuration write's ``pready`` until the core has acknowledged the transfer
that carries it. A write that completes before a tile's first fill beat
therefore applies to that tile, as the interface document now states.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=stream +seed=1``
     - fail
     - pass
   * - ``+test=apb +seed=1``
     - fail
     - pass
   * - ``+test=reset`` seeds 1 to 3 in four-state simulation
     - fail (old step limit after a reset 0 to 5 cycles into a write)
     - pass
   * - other runs
     - pass
     - pass

The same change removed 268 false assertion failures in four-state
simulation, where assertions written in the else branch of ``if (!rst_n)``
fired while the registered reset was still unknown.
