First synthesis and the lane count
==================================

The first synthesis of the whole block at SS (LVT with SLVT where timing needs it, registers kept) decides the lane count and replaces the plan's area estimate. Both runs below use ``make synth`` with four threads.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - Worst slack, synthesis estimate (ps)
   * - ``c4a06ab``
     - 88,214
     - 23,482
     - 14,270.8
     - -178.5 (code builder, ``build_state`` to ``weight``)
   * - ``7eed879``
     - 77,259
     - 20,448
     - 12,364.4
     - -84.7 (quantizer recursion, before placement)

Registers by unit at ``7eed879`` (both lanes together where a unit is per lane):

======================  =========
Unit                    Registers
======================  =========
encoders (code tables)  5,154
code builder            4,676
lane FIFOs              3,100
predictors (row flops)  2,800
packers                 2,382
quantizers                486
input and output          529
the rest                1,321
======================  =========

What the first run showed
-------------------------

Each lane's packer held 2,732 flops, 2,560 of them in a 20-word output FIFO, and the builder's work-array write missed the clock by 178 ps in the synthesis estimate. The FIFO depth was derived again from the pipeline (a value reaches the packer eight cycles after its pop, at most 47 bits a value, a header or a pad but never both within nine cycles), which gives eight words with a ready threshold of two. The builder's array write and read address were registered a cycle ahead. The second row is the result: 10,955 fewer cells and 1,057 fewer failing builder endpoints, with the bench's figures unchanged (1998 values per kcycle, 39 stall cycles).

Lane count
----------

With two lanes the block synthesizes to 77,259 cells. One lane is about 28,000 of them and the shared units about 21,000, so three lanes would give about 105,000. Two lanes come nearest the planned 50,000 placed cells, so ``LANES`` stays at 2. The block is still about 55% above the plan. Its 20,448 registers are 28% above the plan's 16,000, and its 56,811 other cells are half as many again as the plan's 38,000, mostly in the 64-entry table writes and lookups of the encoders and the builder's array access. The outline is sized from this synthesis at 53% utilization, as the plan says.
