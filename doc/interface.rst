Alwar-SSQ interface
===================

Alwar-SSQ is seen from outside through four groups of ports: the core clock with its
AXI4 manager, the fabric clock with its AHB-Lite subordinate and interrupt, and the
test ports. Firmware writes descriptors and coefficients over AHB-Lite, writes START,
and waits for the interrupt. The engine then fetches pixel tiles over AXI4, filters them
in the lane array and writes the results back over AXI4.

This note gives every rule that a testbench needs. The plan gives the reasons behind
them.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 137 MHz (7.299 ns), at least 25 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode; 1 bypasses the reset synchronizer and opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan chain outputs, low until the chains are stitched

AXI4 manager (``clk``)
~~~~~~~~~~~~~~~~~~~~~~

The manager uses a 128-bit data bus, 32-bit addresses and one ID (0) for every
transfer, so reads return in order and writes complete in order. Signals that AXI4
defaults are left out: bursts are INCR, beats are 16 bytes, every write strobe is set,
and cache, protection, lock, QoS and region are the interconnect's defaults.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_awid``
     - out
     - 4
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 32
     - write burst address, 32-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - always 1 (two beats)
   * - ``m_axi_awvalid`` / ``m_axi_awready``
     - out / in
     - 1
     - write address handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - eight pixels, pixel k in bits 16k+15:16k, bits 15:12 of each pixel zero
   * - ``m_axi_wlast``
     - out
     - 1
     - set on the second beat
   * - ``m_axi_wvalid`` / ``m_axi_wready``
     - out / in
     - 1
     - write data handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 4, 2
     - write response; any ``bresp`` other than OKAY, or a ``bid`` other than 0, sets STATUS.AXI_ERR
   * - ``m_axi_bvalid`` / ``m_axi_bready``
     - in / out
     - 1
     - write response handshake; ``bready`` is high whenever the core is out of reset
   * - ``m_axi_arid``
     - out
     - 4
     - always 0
   * - ``m_axi_araddr``
     - out
     - 32
     - read burst address, 64-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - always 3 (four beats)
   * - ``m_axi_arvalid`` / ``m_axi_arready``
     - out / in
     - 1
     - read address handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 128, 2, 1
     - read data; pixel k in bits 16k+11:16k, bits 15:12 ignored; any ``rresp`` other than OKAY, or an ``rid`` other than 0, sets STATUS.AXI_ERR and the data is still used
   * - ``m_axi_rvalid`` / ``m_axi_rready``
     - in / out
     - 1
     - read data handshake; ``rready`` is high whenever the core is out of reset

No burst crosses a 4 KB boundary, because bursts are aligned to their own size.
``m_axi_rlast`` is not checked; the manager counts four beats a burst. At most four read
bursts issued since the last steer, and eight in all, are outstanding, because the
bursts abandoned by a steer keep their place until their beats arrive. At most four write
bursts are outstanding. The manager issues at most one read burst every two cycles and one
write burst every three cycles, whose two beats may follow each other, which is several
times what a 5x5 filter needs. These rates are counted from the cycle in which ``arvalid``
(``awvalid``) rises for one burst to the cycle in which it rises for the next. Every ``m_axi_*`` output comes from a
register, and every valid and ready output is low while the core is in reset.

AHB-Lite subordinate (``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``s_ahb_hsel``
     - in
     - 1
     - select
   * - ``s_ahb_haddr``
     - in
     - 16
     - byte address in the block's 64 KB window
   * - ``s_ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are ignored, NONSEQ and SEQ start a transfer
   * - ``s_ahb_hwrite``
     - in
     - 1
     - write when 1
   * - ``s_ahb_hsize``
     - in
     - 3
     - must be 2 (32 bits); any other size gets an ERROR response
   * - ``s_ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``s_ahb_hready``
     - in
     - 1
     - the bus's ready; an address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high
   * - ``s_ahb_hrdata``
     - out
     - 32
     - read data, valid while ``hreadyout`` is high at the end of an OKAY read
   * - ``s_ahb_hreadyout``
     - out
     - 1
     - low while a transfer waits
   * - ``s_ahb_hresp``
     - out
     - 1
     - 1 for ERROR, given as the usual two-cycle response
   * - ``irq``
     - out
     - 1
     - interrupt, a level in the ``hclk`` domain

Transfers to the core's registers and coefficients cross to ``clk`` by a four-phase
handshake, so each one takes wait states (five to eight, see Response timing below). Burst
types and protection are not decoded. A transfer to HSTATUS is answered with no wait state.
An ERROR response is given, and a write has no effect, for:

- a size other than 32 bits, or an address that is not word aligned;
- an address that is not in the register map below, unlisted descriptor words included;
- any core register or coefficient while the core is in reset, or before its release
  has crossed to ``hclk`` (HSTATUS.CORE_READY is 0);
- a write to CTRL, START or a descriptor while STATUS.BUSY is 1;
- a transfer that was waiting on the core when the core entered reset, if the fabric sees
  CORE_READY fall before the core's acknowledge (see Resets), unless the core had already
  made the access.

A write to a read-only register (ID, STATUS bit 0, the counters, HSTATUS) gets OKAY and
has no effect. STATUS W1C writes are allowed while BUSY.

Response timing
~~~~~~~~~~~~~~~

Every transfer except those to HSTATUS and those of the wrong size or alignment is a core
transfer, unmapped addresses included, because the core decodes the map. Edges below are
``hclk`` rising edges. A is the edge that takes the address phase and S the edge at which
the response begins: ``s_ahb_hreadyout`` rises after S for OKAY, and ``s_ahb_hresp`` rises
after S for ERROR, with ``s_ahb_hreadyout`` following one cycle later. An OKAY transfer
therefore has S - A wait states and an ERROR transfer S - A + 1, counting the first cycle of
the ERROR response. R is the first edge with ``hresetn`` high after a fabric reset.

Every level that crosses to ``hclk`` passes two synchronizer flops, so the fabric acts on a
change at the third ``hclk`` edge after it. A core transfer that the table does not refuse at
once raises its request at edge D, the first edge after A at which both of these hold:

- ``hresetn`` has been high for two edges (D >= R + 2), so that the synchronizers hold true
  samples;
- the acknowledge of the previous core transfer is seen low.

If CORE_READY is 0 at D, the response is ERROR with S = D and no request is raised. Otherwise
the core takes the request on the third ``clk`` edge after D, two of them being its
synchronizer, and raises its acknowledge on the fourth. A coefficient access first takes
the next issue slot of the execute side and returns its read three cycles later, so its
acknowledge rises on the eighth ``clk`` edge after D. The response begins at the third
``hclk`` edge after the acknowledge rises. At 137 MHz and 50 MHz these ``clk`` edges lie
21.9 to 29.2 ns and 51.1 to 58.4 ns after D, so S = D + 4 for a register and S = D + 5 for
a coefficient, whatever the phase of the clocks.

The request falls at S, and the core drops its acknowledge on the third ``clk`` edge after
that (two synchronizer stages and one state change), 14.6 to 21.9 ns after S. The fabric
sees it low from edge S + 3 when that ``clk`` edge comes before edge S + 1, which is when the
first ``clk`` edge after S comes within 20 - 2 x 7.299 = 5.40 ns of S, and from edge S + 4
otherwise. The phase of ``clk`` at S thus decides whether a core transfer that follows
closely waits one more cycle.

CORE_READY, as HSTATUS returns it for an address phase at a given edge, is also what decides
the ERROR rule at that edge. A core reset clears it at once, so the fabric sees it cleared
from edge P + 2, P being the first edge after ``rst_n`` falls. CORE_READY rises on the fifth
``clk`` edge after ``rst_n`` rises (two edges through the reset synchronizer, two through the
core's own synchronizers and one to raise it), 29.2 to 36.5 ns after the release, and is seen
from edge Q + 2, Q being the first edge after that ``clk`` edge. That is the fourth or fifth
edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - transfer
     - state at edge A
     - response
     - wait states
   * - HSTATUS, read or write
     - any, with ``hresetn`` high
     - OKAY, S = A
     - 0
   * - size other than 32 bits or an address not word aligned
     - any
     - ERROR, S = A
     - 1
   * - core transfer
     - CORE_READY 0 (``rst_n`` low, or its release not yet seen) and A >= R + 2, which
       includes A <= Q + 1 after a core reset
     - ERROR, S = A
     - 1
   * - core transfer
     - CORE_READY 0 and A = R or A = R + 1
     - ERROR, S = R + 2
     - 3 or 2
   * - core register read or write, unmapped address
     - CORE_READY 1 and the handshake idle, so D = A + 1
     - OKAY, or ERROR for an unmapped address or a write refused while BUSY, S = D + 4
     - 5 (OKAY) or 6 (ERROR)
   * - coefficient read or write
     - CORE_READY 1 and the handshake idle
     - OKAY, S = D + 5
     - 6
   * - core transfer in the first cycle after ``hresetn`` rises
     - A = R, CORE_READY 1
     - as above with D = R + 2
     - one more, 6 (register OKAY) or 7 (register ERROR, coefficient)
   * - core transfer in the second cycle after ``hresetn`` rises
     - A = R + 1, CORE_READY 1
     - as above with D = R + 2 = A + 1
     - none more
   * - core transfer back to back after an OKAY core transfer (A = S' + 1, S' being the
       previous response's S)
     - CORE_READY 1
     - as above with D = S' + 3 or S' + 4
     - one or two more: 6 to 7 (register OKAY), 7 to 8 (ERROR, coefficient)
   * - core transfer back to back after a core ERROR, or one idle cycle after an OKAY core
       transfer (A = S' + 2)
     - CORE_READY 1
     - as above with D = S' + 3 or S' + 4
     - none or one more
   * - core transfer with A >= S' + 3
     - CORE_READY 1
     - as above
     - none more
   * - core transfer waiting when ``rst_n`` falls (A < P + 2)
     -
     - as above if its usual S < P + 2, because the core answered before the fabric sees the
       reset; otherwise ERROR, S = P + 2
     - as above, or P - A + 3
   * - any transfer waiting when ``hresetn`` falls
     -
     - none, the transfer is dropped
     -

Over all these cases a register transfer takes 5 to 7 wait states for OKAY and 6 to 8 for
ERROR, and a coefficient transfer 6 to 8. A testbench that sees both clocks can predict
every case exactly from these rules.

Register map
------------

Registers are 32 bits wide. Fields not listed, and address bits that a field ignores,
read 0 and ignore writes. Counts are
stored as the number of iterations minus one.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ID
     - RO
     - bits 31:16 0x5351, bits 15:8 version 0x01, bits 7:0 ``LANES``
   * - 0x0004
     - CTRL
     - RW
     - bits 1:0 ACC_FIRST, bits 5:4 EXE_FIRST, bit 8 IRQ_DONE_EN, bit 9 IRQ_ERR_EN
   * - 0x0008
     - START
     - WO
     - a write with bit 0 set starts a stream; reads 0
   * - 0x000C
     - STATUS
     - RO, W1C
     - bit 0 BUSY (RO), bit 1 DONE (W1C), bit 2 AXI_ERR (W1C, set by every errored beat or
       response, those of dropped reads included)
   * - 0x0010
     - CYCLES
     - RO
     - core cycles from the start to the end of the last stream
   * - 0x0014
     - BUNDLES
     - RO
     - bundles issued in the last stream
   * - 0x0018
     - STEERS
     - RO
     - steers posted in the last stream
   * - 0x001C
     - RECOVERY
     - RO
     - cycles from the last steer's posting to the next ``m_axi_arvalid`` of a re-issued read, 0 if none
   * - 0x0020
     - HSTATUS
     - RO
     - bit 0 CORE_READY, bit 1 IRQ, the level of ``irq`` in the address phase; answered in the
       ``hclk`` domain, also while the core is in reset
   * - 0x0100 + 0x40 n
     - access descriptor n
     - RW
     - n = 0 to 3, see below
   * - 0x0200 + 0x40 n
     - execute descriptor n
     - RW
     - n = 0 to 3, see below
   * - 0x1000 + 16 v + 4 k
     - COEF[v][k]
     - RW
     - coefficient vector v (0 to 255), word k (0 to 3): lane 4k+j's signed coefficient in bits 8j+7:8j

START sets STATUS.BUSY, clears CYCLES, BUNDLES, STEERS and RECOVERY, and starts both
sides at their first descriptors. It leaves DONE and AXI_ERR as they are; where a set and a
W1C clear meet in one cycle, the set wins. CYCLES counts the cycles with BUSY set. RECOVERY
counts from 0 in the cycle a steer is posted, restarts with each steer, stops at the
re-issued read or the end of the stream, and reads the running count in between. The
counters are 32 bits and wrap. When the stream ends, BUSY falls and DONE is set in the
same cycle. When the last write response ends the stream, this is the second ``clk`` edge
after the edge that takes that response. ``irq`` is high while (DONE and IRQ_DONE_EN) or
(AXI_ERR and IRQ_ERR_EN) holds in the core. ``irq`` is that condition registered on ``clk``
and passed through two ``hclk`` synchronizer flops, so it changes at the second or third
``hclk`` edge after the ``clk`` edge that follows the change.

Access descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - description
   * - 0x00
     - FETCH_BASE
     - byte address of the first read burst; bits 5:0 are ignored
   * - 0x04
     - FETCH_COUNT
     - four 8-bit counts, level 0 in bits 7:0 to level 3 in bits 31:24
   * - 0x08 + 4 l
     - FETCH_STEP[l]
     - signed 16-bit byte step in bits 15:0, added when level l advances; bits 5:0 ignored
   * - 0x18
     - DRAIN_BASE
     - byte address of the first write burst; bits 4:0 are ignored
   * - 0x1C
     - DRAIN_COUNT
     - as FETCH_COUNT
   * - 0x20 + 4 l
     - DRAIN_STEP[l]
     - signed 16-bit byte step, added when level l advances; bits 4:0 ignored
   * - 0x30
     - ACC_CTRL
     - bits 1:0 NEXT, bit 4 LAST

Fetch and drain addresses wrap at 2^32.

Execute descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - description
   * - 0x00
     - COUNT
     - four 8-bit counts, level 0 in bits 7:0 to level 3 in bits 31:24
   * - 0x04
     - IN_BASE
     - bits 10:0, pixel index of the first operand in the input slot
   * - 0x08 + 4 l
     - IN_STEP[l]
     - signed 12-bit pixel step in bits 11:0, added when level l advances
   * - 0x18
     - COEF
     - bits 7:0 COEF_BASE, the first coefficient vector
   * - 0x1C
     - COEF_STEP
     - four signed 8-bit steps, level l in bits 8l+7:8l
   * - 0x20
     - RES
     - bits 6:0 RES_BASE, the first result word in the result slot
   * - 0x24
     - RES_STEP
     - four signed 8-bit steps, level l in bits 8l+7:8l (the result word wraps at 128)
   * - 0x28
     - EXE_CTRL
     - bits 3:0 SHIFT, bit 4 BROADCAST, bits 15:8 TILES, bits 17:16 NEXT, bit 18 LAST,
       bit 19 IN_PLACE, bits 21:20 BR_LEVEL, bits 23:22 BR_COND, bits 25:24 BR_EXE,
       bits 27:26 STEER_ACC

Steps are in incremental form: the step of level l is what is added when level l
advances and every level below it returns to 0, so it already holds the rewind of the
inner levels. A level whose count is 0 runs once.

Data formats
------------

A pixel is 12 bits, unsigned, in a 16-bit container. An input slot holds 2,048 pixels as
128 row words of 16 pixels; the pixel with index p (0 to 2,047) is pixel p mod 16 of row
word p / 16. A result slot holds 1,024 pixels as 128 result words of 8 pixels. An AXI beat
carries eight pixels in ascending order.

Streams
-------

Fetch and drain
~~~~~~~~~~~~~~~

The access side owns both input slots at the start. For each tile it takes a free input
slot (slot 0 first, then alternating, and slot 0 again after every steer), issues the fetch bursts of one tile, and passes the
slot to the execute side once the last beat is written. A tile is one pass of levels 0 and
1 of the fetch loop: (COUNT0 + 1) x (COUNT1 + 1) bursts of 64 bytes, at most 64. Burst j of
a tile fills row words 2j and 2j+1 of the slot, so the tile's bytes land in the slot in the
order they were read. Rows that a tile does not fill hold no defined data. Levels 2 and 3 step from tile to tile. When every level has run, the
access side goes on to descriptor NEXT, unless LAST is set, in which case it fetches no
more until a steer restarts it.

Result slots are drained in the same way. For each result tile that the execute side
passes back, the access side issues (DRAIN_COUNT0 + 1) x (DRAIN_COUNT1 + 1) write bursts
of 32 bytes at the drain loop's addresses, burst j taking result words 2j and 2j+1, and
returns the slot to the execute side once its data has been read out of the result banks,
which may be before its last beats are sent. A result tile is at most 64 bursts. The drain
loop goes on to descriptor NEXT in the same way as the fetch loop, on its own. A result
tile that arrives after the drain loop has finished a LAST descriptor, in the same epoch,
is returned unwritten; descriptors that agree never cause this. The fetch loop must not
fetch more than two tiles beyond those that the execute side takes after START or the last
steer; otherwise the stream never ends.

Execute
~~~~~~~

The execute side owns both result slots at the start. A descriptor runs TILES + 1 tiles.
For each tile it waits for a filled input slot and a free result slot, runs all four
loop levels, one bundle per cycle, and then returns the input slot and passes the result
slot to the access side once the last result is in the result bank. It then goes on to the
next tile, to descriptor NEXT, or stops after the last tile of a LAST descriptor. The
input slot is returned and the result tile passed on together, once every bundle of the
tile has been written back, and the next tile starts two cycles later. Result slots are
used in turn, slot 0 first. SHIFT and BROADCAST are taken at the start of each tile.

Each bundle has an operand pointer P (IN_BASE plus the steps, modulo 2,048), a
coefficient vector C (C wraps at 256) and a result word R. All three start from their bases at the start
of every tile. A window read past pixel 2,047 wraps to pixel 0 of the same slot. Levels 0 and 1 are the accumulation levels:
the bundle where both are at 0 loads the accumulator, and the bundle where both are at
their last value closes the group and writes it back.

- At every bundle with level-0 index 0 the window base is W = P rounded down to even, and
  the bundle reads the 16 pixels from W into window half 0. At level-0 index 1 it reads the 16 pixels from
  W + 16 into half 1. Other bundles read nothing, so the window holds pixels W to W + 31.
- Lane i (0 to ``LANES`` - 1) takes the window pixel at offset x = P - W + i, or x = P - W
  with BROADCAST set. x must stay below 32. When BROADCAST is clear and a bundle at level-0 index 0
  reaches x = 16 or more, which happens only with ``LANES`` = 16 and odd P, the execute
  side first spends one issue cycle that reads the 16 pixels from W + 16 into half 1. That
  cycle does nothing in the lanes, steps no loop and is not counted in BUNDLES, though
  CYCLES counts it.
- Lane i multiplies its pixel by the signed 8-bit coefficient of lane i in vector C.
- The accumulator is 24 bits, signed. A loading bundle sets it to the product. Every
  other bundle adds the product and saturates the sum to the range -8,388,608 to
  8,388,607; a saturating add sets the lane's sticky SAT flag.
- A closing bundle rounds the accumulator a: for SHIFT s > 0 the result is
  (a + 2^(s-1)) >> s computed in 25 bits with an arithmetic shift, for s = 0 it is a;
  the result is then clamped to 0 to 4,095.
- The group's results go to result words R (lanes 0 to 7) and R + 1 (lanes 8 to 15,
  zero where there is no lane), lane j of a word in its pixel j.

Because each add saturates, the result depends on the order of the taps once a lane has
saturated. Issue stalls for one cycle when a closing bundle follows a closing bundle in the
next cycle, because a group takes two cycles to write back. A coefficient access from AHB
also takes one issue cycle.

Branch and in-place steers
~~~~~~~~~~~~~~~~~~~~~~~~~~

With BR_COND not 0, each time level BR_LEVEL ends (its index and all below it at their
last values), the execute side waits until every bundle issued has been written back and
then tests a flag: BR_COND 1 tests whether any lane's SAT flag is set, BR_COND 2 whether
lane 0's accumulator is negative; BR_COND 3 is never taken. SAT flags are then cleared,
whether the branch is taken or not, and they are also cleared by START. The end of the
tile is the end of every level, so it is a branch point too; a branch taken there posts
no tokens for the tile. If the flag is set, the branch
is taken: the rest of the descriptor is abandoned, the execute side posts a steer that
names access descriptor STEER_ACC, and continues at execute descriptor BR_EXE with its
first tile. The result slot in use is kept, and its partial results are overwritten.

A descriptor with IN_PLACE set posts a steer that names STEER_ACC before its first tile,
after the previous tile's results are in the result bank. It does so each time it is
entered: at START, through NEXT or through a branch. A branch into an IN_PLACE
descriptor therefore posts two steers, the branch's first.

With every steer the execute side gives back every input slot that it holds or that
waits for it in its queue, and flips its epoch. The access side then stops fetching,
drops the data of reads already issued, takes back both input slots (a fill that ends in
the cycle the steer is taken is not passed on), drops in_ready and in_free tokens of the
old epoch, and restarts its fetch loop at the named descriptor. Because both slots come
back, no slot is lost to a token that was in flight: an in_ready that the access side
pushes in the cycle the steer is posted reaches execute after it has emptied its queue,
and is dropped there by its epoch. out_ready tokens of the old epoch are drained, and
out_free carries no epoch and is always taken.

After a branch the restart follows at once. After an in-place steer it waits until
out_ready is empty, no result tile is being drained (from the pop of its out_ready token
to the push of its last write burst), the arbiter holds no read and no write entry, and
no write response is outstanding. A write's entry stays in the arbiter until its
response returns, so a tile whose bursts are answered faster than they are queued still
holds the restart back until its last response.
Result tiles posted before a branch are drained at the old descriptor's drain
addresses; the drain loop moves to the named descriptor with the first result tile of
the new epoch. After an in-place steer everything posted before it has drained, so the
drain loop restarts at the named descriptor together with the fetch loop. Where two
steers follow each other (a branch into an IN_PLACE descriptor), the descriptor named
by the later one counts.

From the cycle a steer is posted to the first ``m_axi_arvalid`` of the restarted fetch
takes at most six core cycles when no write has to drain and ``m_axi_arready`` is high.
RECOVERY records it.

The stream ends when the execute side has finished its last descriptor, the access side
has no fetch to issue, and every result tile has been written and answered.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports of an input or result bank
     - never on one slot in one cycle, because slots pass between the sides only by tokens
   * - AHB coefficient access and execute reads
     - the access takes the next issue cycle whatever the execute side is doing, so its timing
       is as in Response timing; a write to the set in use lands between two bundles, in an
       order that is not defined
   * - AHB write to CTRL, START or a descriptor while BUSY
     - ERROR, no effect
   * - AHB reads of any register while BUSY
     - allowed; counters read as they count
   * - read and write to one address over AXI4
     - the read is issued first when both wait (read first), and a waiting read holds back
       every write. A write's entry is kept in the arbiter, marked issued, from the cycle
       the manager takes it until its response returns, and the four entries are shared by
       waiting and issued writes. AXI4 orders nothing between the channels, so a fetch
       that overlaps a pending drain is only safe behind an in-place steer
   * - read and write in one 4 KB tile over AXI4, in the ECO one revisions
       (``alwar_ssq-eco1``, ``alwar_ssq_x16_150-eco1``)
     - a write is issued first once four writes wait, and a read whose tile (address bits
       31:12) holds a write entry in use, waiting or issued, is held: ``arvalid`` for it rises
       only after the response to the last such write. The grade's revision registers the
       decision a cycle ahead and issues the same requests in the same cycles
   * - steer and tokens in flight
     - in_ready and in_free tokens of the old epoch are dropped by their receiver, since
       the slots they name are returned by the steer, and the access side empties the
       in_free queue when it takes a steer, so that a token cannot outlive two steers and
       match the one-bit epoch again; out_ready tokens of the old epoch are still drained
   * - START while BUSY
     - ERROR, no effect

Resets
------

Each domain has its own reset. ``hresetn`` must be held low for at least two ``hclk``
cycles and at least three ``clk`` cycles, and ``rst_n`` must be held low for at least three
``hclk`` cycles.

- Core in reset, fabric running: core transfers get ERROR until HSTATUS.CORE_READY is 1.
  It becomes 1 a few ``hclk`` cycles after ``rst_n`` rises, once the core has seen the
  fabric's request low. A transfer waiting on the core when ``rst_n`` falls ends with
  ERROR, unless the fabric sees the core's acknowledge before it sees CORE_READY fall
  (S < P + 2 in Response timing). It then gets the core's answer, whose read data and error
  flag have no reset, so a core reset never changes an answer while the fabric samples it.
  If the core had acknowledged a transfer that still ends with ERROR, the access was made
  once: a coefficient write can then have landed although the response is ERROR. Every AXI valid and ready is low, ``irq``
  falls, and all core registers, descriptors and counters return to reset values.
  Coefficients are kept (they are in SRAM).
- A core reset must also reset the interconnect's port to this block. The block forgets
  every beat count and every burst it had issued, so the interconnect must discard what
  it still owed or expected on that port (read beats, the rest of a write burst, write
  responses) and deliver none of it after ``rst_n`` rises. The integrator drives the
  port's reset from ``rst_n`` or asserts both together.
- Fabric in reset, core running: ``s_ahb_hreadyout`` is high, ``s_ahb_hresp`` low and
  ``irq`` low. A transfer that has reached the core completes there, with the address,
  direction and data the fabric sent, and its response is dropped. It has reached the core
  when ``hresetn`` falls after the first ``clk`` edge after D, and it is not made when
  ``hresetn`` falls before that edge. The fabric's copies of
  those fields have no reset, and the core copies them in the first cycle it sees the
  synchronized request, so a reset that falls near that edge changes nothing. A stream in flight goes on. The core takes no transfer until it has seen the
  request low after either reset, so no transfer is repeated or invented.
- The core also keeps a synchronized copy of ``hresetn`` (``u_regs.u_fabric_sync``), which
  withdraws a transfer and disarms the handshake while it is low. For a reset as long as
  this section asks, with ``clk`` no slower than the port table allows, it changes no port.
  While the reset is low the fabric holds the request low at least as long, and the core's
  view of the request low already withdraws the transfer and disarms the handshake on the
  same edge. After the release, a ``clk`` edge samples ``hresetn`` high before the first
  request can rise, so the copy and the request's synchronizer, which have the same depth,
  show the fabric out of reset with the request low, and the core arms the handshake. The
  copy would act alone only for a fabric reset shorter than this section allows, which its
  own synchronizer can miss as well, so at the allowed clocks it is redundant for every
  legal reset. It stays in the RTL as released, and it is listed in Open items (Common to
  all designs).
- A transfer in the first ``hclk`` cycle after ``hresetn`` rises is accepted. It waits two
  cycles for the synchronizers to hold true samples, and only then is CORE_READY tested
  for the ERROR rule. HSTATUS reads 0 in those two cycles, even with the core running.
- ``m_axi_rready`` and ``m_axi_bready`` rise on the third ``clk`` edge after ``rst_n``
  rises: two edges through the reset synchronizer and one into their register. With
  ``test_mode`` high the synchronizer is bypassed and they rise on the first edge. Nothing
  else is defined while ``test_mode`` is high, because every clock gate is then open.

Reset values are 0 for every register except ID.
