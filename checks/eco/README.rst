Late change checks
==================

These checks hold the ECO top (``yt_engine_eco``) to the rules of
Yellowtail-SDE specification, Late change, that sign-off does not judge.
Each prints one line an item, starting with ``ok`` or ``fail``, and ends with
``PASS`` or ``FAIL``.  A missing file, a read error or a crash fails.

.. code-block:: sh

   make -C checks/eco eco          # strip and slices
   make -C checks/eco bad-strip bad-slices

Strip
-----

``strip.tcl`` reads the base's and the ECO's ``6_final.odb`` in one OpenROAD
session and derives every position from the two outlines and
``NOTCH_STRIP`` of ``flow/yt_engine/config.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - Both dies are rectangles less a north-east notch (six corners), with
       the same bounding box and the same south side of the notch
   * - Strip width
     - The notch's west side has moved west by ``NOTCH_STRIP`` of the die's
       width, within one site
   * - Strip depth
     - The strip runs from the notch's south side to the north edge
   * - Contents
     - No row, cell, pin shape, supply wire or via, signal wire or via, or
       fill shape of the ECO overlaps the strip.  Signal wires are decoded
       into segments and vias, each widened by half its layer's width
   * - Pins
     - Every port keeps its shapes and layers, except the pins of the base's
       notch west side, which move west by the strip's width in the same
       order.  Those are exactly the AR channel and ``m_axi_rready``

``strip_gds.py`` then reads the ECO's GDS in KLayout and fails on any shape,
on any layer of any cell, that covers some area of the strip, or any label
inside it.

Slices
------

``slices.py`` compares the slice's own GDS with each top's GDS, base and
ECO.  Every cell under ``yt_slice`` is compared with the cell of the same name
in the top, layer by layer, as merged regions, since the merge into the top
reads the kit's cells once from the kit and once more from the slice.  Child
instances, with their transformations and arrays, must match exactly.  Both
tops must place their eight slices alike.

Bad inputs
----------

``bad-strip`` places one filler cell in the strip of a copy of the ECO's
database (``bad_strip.tcl``) and runs ``strip.tcl`` on it, which must fail on
the contents item alone.  It then runs ``strip_gds.py`` on the base's GDS,
whose M7 straps still cross the strip, which must fail on M7.

``bad-slices`` adds one rectangle on M1 to ``yt_slice`` in a copy of the
slice's GDS (``bad_slice.py``) and compares the ECO's GDS with it, which must
fail on that cell and layer.

Both targets pass only when the check fails for that reason.
