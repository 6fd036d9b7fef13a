===============================
Run 7: seal ring and metal fill
===============================

The GDS step draws the kit's seal ring over the die, runs the kit's metal filler without its
active step, and copies the fill into the top cell layer by layer (flattening instance by
instance ran over 30 minutes and was stopped; copying shapes takes 30 s). The filler took about
7 minutes.

The kit's density rules on the result:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Result
   * - Metal1 to Metal5
     - 36 to 44%
     - pass over the chip; 800 um windows under 25%: 9 on Metal2, 4 on Metal3, 1 on Metal4,
       9 on Metal5
   * - TopMetal1, TopMetal2
     - 46%, 38%
     - pass
   * - Activ
     - 31.3%
     - fail (at least 35%)
   * - GatPoly
     - 12.2%
     - fail (at least 15%)

Activ and GatPoly need a fill of the project's own, in tiles kept off every cell and macro,
and the short windows need extra metal fill. DRC and LVS were not run on this GDS.
