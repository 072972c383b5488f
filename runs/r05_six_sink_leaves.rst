r05: six sinks a leaf everywhere
================================

Leaves near the two ECO rooms must keep to six sinks, so that ECO flops can join a leaf
without breaking the library's fanout limit of eight. The first way built the tree at eight
and then split the leaves that reach within 20 um of a room. On the next synthesis that
split 15 leaves under parents up to 400 um away, and sign-off port skew rose to 0.452 ns of
0.5 (``u_axi.dout_data[68]`` at 1.89 ns against a mean of 1.44): a buf_4 parent drove 300 fF
at 0.40 ns slew. Building the whole tree at six sinks a leaf needs no leaf edit afterwards.

.. image:: r05_congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - eight, then split
     - six everywhere
   * - setup, slow
     - 0.198 ns
     - 0.422 ns
   * - hold, fast
     - 0.088 ns
     - 0.087 ns
   * - port skew
     - 0.452 ns
     - 0.248 ns
   * - clock skew
     - 0.777 ns
     - 0.445 ns
   * - clock slew, typical
     - 85 ps
     - 120 ps
   * - clock buffers
     - 754 + 25
     - 987 + 34

Leaves in the rooms: arbiter 10 (24 free slots to eight), lane gate 16 (44 free slots),
none over six. The congestion map above is the final global route: no overflow anywhere,
and 0 at all six channel mouths (24 rows in each input-bank channel, 26 in the
result and coefficient channels).
