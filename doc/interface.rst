Douc-CTR interface
==================

Douc-CTR scores ad candidates. A candidate arrives on a 256-bit AXI4-Stream
as a tag and 32 hashed feature IDs, and its 16-bit score leaves on a 64-bit
AXI4-Stream in the order in which candidates arrived. The same ingress carries
configuration packets that write and read the tables and registers. This page
gives what is seen at the ports and registers, fully enough to build a
testbench and a reference model from it. The plan (Douc-CTR plan) gives the
structure behind it.

All rules below use ``NUM_BANKS`` = 8, the size that is built. Every number is
unsigned unless it is called signed, and signed numbers are two's complement.

Ports
-----

Top level (``ctr_top``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz (``core_clk``); scan shift clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - ingress data
   * - ``s_axis_tuser``
     - in
     - 40
     - clk
     - kind in [39:32], tag in [31:0]
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - egress data
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - beat type: 0 score, 1 read-back, 2 error
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a response
   * - ``tck``
     - in
     - 1
     -
     - test clock, at most 125 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - static; 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 103
     - clk
     - chain inputs: 39 of the top, then 16 of each partition in order 0 to 3
   * - ``scan_out``
     - out
     - 103
     - clk
     - chain outputs, in the same order

Both streams follow AXI4-Stream: a beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high at the rising edge of ``clk``. Once
``m_axis_tvalid`` is high, it and the beat's data stay until the beat is
transferred. Ingress may present ``s_axis_tvalid`` whether or not
``s_axis_tready`` is high.

Partition (``ctr_part``), four copies ``u_part0`` to ``u_part3``. Every port
is registered on both sides. Partition ``p`` holds embedding dimensions
``8p`` to ``8p + 7``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated core clock from the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``lkp_valid``
     - in
     - 8
     - a lookup for bank ``b`` in this cycle
   * - ``lkp_row``
     - in
     - 72
     - row of bank ``b`` in bits ``[9b+8:9b]``
   * - ``lkp_slot``
     - in
     - 8
     - window slot of bank ``b``'s lookup
   * - ``lkp_done``
     - in
     - 1
     - done token of a candidate
   * - ``lkp_done_slot``
     - in
     - 1
     - slot of the done token
   * - ``shr_valid``
     - out
     - 1
     - a share
   * - ``shr_slot``
     - out
     - 1
     - slot of the token that closed it (a check only)
   * - ``shr_data``
     - out
     - 28
     - signed share
   * - ``cfg_req``
     - in
     - 1
     - a configuration access in this cycle
   * - ``cfg_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``cfg_bank``
     - in
     - 4
     - bank
   * - ``cfg_addr``
     - in
     - 8
     - word
   * - ``cfg_wdata``
     - in
     - 128
     - write data
   * - ``cfg_rdata``
     - out
     - 128
     - read data
   * - ``cfg_rvalid``
     - out
     - 1
     - read data valid, one cycle for each read, in request order
   * - ``bist_run``
     - in
     - 1
     - level: a rise starts a March run, a fall ends or aborts it
   * - ``bist_done``
     - out
     - 1
     - the run started by this ``bist_run`` has finished
   * - ``bist_fail``
     - out
     - 8
     - bank ``b`` failed; static while ``bist_done`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in/out
     - 16
     - the partition's chains, wired to top ports unchanged

A lookup for bank ``b`` is the 9-bit row ``r``. The macro word is ``r[8:1]``
and the half is ``r[0]``. The done token of a slot reaches the partition in
the same cycle as the slot's last lookup or later, and the next lookup of that
slot comes at least one cycle after the token. The partition returns exactly
one share for each token, in token order, and all four partitions return a
token's share in the same cycle. ``cfg_req`` comes only while no lookup is in
flight, at most one a cycle.

Ingress packets
---------------

The kind and the tag stand on ``s_axis_tuser`` of a packet's first beat.
Every later beat of a packet carries kind 0 (continue), and its tag is
ignored. ``s_axis_tlast`` marks the last beat.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - beats
     - content
   * - 0
     - continue
     - any beat after the first
     -
   * - 1
     - candidate
     - exactly 4
     - 8 IDs a beat
   * - 2
     - write
     - 1 + count
     - header, then one word a beat
   * - 3
     - read
     - exactly 1
     - header
   * - 4 to 255
     -
     -
     - answered by an error beat (code 4)

A candidate's beat ``k`` (0 to 3) holds the IDs of fields ``8k`` to
``8k + 7``, field ``8k + i`` in ``s_axis_tdata[32i+31:32i]``.

A configuration header holds the word address in ``tdata[23:0]`` and the word
count in ``tdata[47:32]``. A count of 0 or over 256 is answered with error
code 3. Other header bits are ignored. Each
data beat of a write holds one word in its low bits, and higher bits are
ignored. Word ``i`` of the packet goes to address ``start + i``.

A beat whose kind is 0 arrives while no packet is open (after a reset, or
after a source broke a packet off) is dropped and counted in
``DISCARD_COUNT``; nothing else is answered for it. The parser takes the next
beat with a kind of 1 or more as a packet's first beat. A first beat with
``tlast`` high is a packet of one beat.

Configuration address map
-------------------------

``address[23:20]`` selects a region. Every word of one packet must lie in one
row of the table below (one macro for the tables), and a header that breaks
this, or names an address outside the table, is answered with error code 3
and writes nothing.

.. list-table::
   :header-rows: 1

   * - region
     - address
     - words
     - width
     - content
   * - 0, embedding
     - ``0x000000 + p * 0x1000 + b * 0x100 + w``
     - 256 per partition ``p`` (0 to 3) and bank ``b`` (0 to 7)
     - 128
     - rows ``2w`` in [63:0] and ``2w + 1`` in [127:64]; byte ``d`` of a half
       is dimension ``8p + d`` (signed INT8)
   * - 1, linear
     - ``0x100000 + b * 0x100 + w``
     - 256 per bank ``b``
     - 32
     - rows ``2w`` in [15:0] and ``2w + 1`` in [31:16], BF16
   * - 2, registers
     - ``0x200000 + n``
     - 7
     - see below
     - registers
   * - 3, sigmoid
     - ``0x300000 + k``
     - 65
     - 16
     - sigmoid point ``k`` (0 to 64)

Registers:

.. list-table::
   :header-rows: 1

   * - n
     - name
     - width
     - access
     - reset
     - meaning
   * - 0
     - ``CONTROL``
     - 1
     - R/W
     - 0
     - bit 0 ``tables_valid``
   * - 1
     - ``BIAS``
     - 32
     - R/W
     - none
     - signed, 16 fraction bits
   * - 2
     - ``PAIR_SCALE``
     - 16
     - R/W
     - none
     - pairwise scale, 16 fraction bits
   * - 3
     - ``IDLE_HOLD``
     - 16
     - R/W
     - 32
     - empty cycles before the clock stops
   * - 4
     - ``STATUS``
     - 2
     - R
     - 0
     - bit 0 ``tables_valid``, bit 1 is 1 from a memory test request until
       its end
   * - 5
     - ``ERROR_COUNT``
     - 16
     - R
     - 0
     - error beats sent, saturating at 0xFFFF
   * - 6
     - ``DISCARD_COUNT``
     - 16
     - R
     - 0
     - beats dropped outside a packet, saturating

Writes to ``STATUS``, ``ERROR_COUNT`` and ``DISCARD_COUNT`` are counted as
written and change nothing. Reads return the register zero-extended.
``ERROR_COUNT`` and ``DISCARD_COUNT`` count in packet order: a read returns
the count of everything before it and nothing after it. The tables, ``BIAS``,
``PAIR_SCALE`` and the sigmoid points keep their contents through a core reset
and are unknown after power-up. ``tables_valid`` is set by a write of 1 and
cleared by a write of 0 to ``CONTROL``, and is also cleared by every core
reset and by every memory test, finished or aborted.

Egress beats
------------

Every response is one or more 64-bit beats, and responses leave in the order
of the packets that caused them. A write that succeeds has no response.

.. list-table::
   :header-rows: 1

   * - response
     - ``tuser``
     - beats
     - ``tdata``
   * - score
     - 0
     - 1
     - [31:0] tag, [47:32] score, [63:48] 0
   * - read-back
     - 1
     - 1 + 2 * count
     - first beat: [31:0] tag, [47:32] count, [63:48] 0; then for each word its
       bits [63:0] and then [127:64], zero-extended to 128
   * - error
     - 2
     - 1
     - [31:0] tag, [47:32] words written, [55:48] code, [63:56] 0

``m_axis_tlast`` is high on the last beat of each response. The error beat of
a candidate with more than four beats may leave before its ``tlast``.

Error codes:

.. list-table::
   :header-rows: 1

   * - code
     - case
     - what happens
   * - 1
     - a candidate ends (``tlast``) before its fourth beat, or its fourth beat
       has no ``tlast``
     - IDs received are looked up as usual; further beats are dropped up to
       ``tlast``; one error beat stands in place of the score
   * - 2
     - a write has fewer or more data beats than its count, or a read has more
       than one beat
     - write words are committed one by one as they arrive, up to the count;
       beats after the count are dropped up to ``tlast``; the error beat gives
       the words written; a read with code 2 gives only the error beat
   * - 3
     - the header's words leave the address map or one row of it
     - the packet is dropped up to ``tlast``; nothing is written
   * - 4
     - a first beat of kind 4 or more, or a later beat of kind 1 or more
     - the packet is otherwise handled as usual up to ``tlast``; one error beat
       stands in place of its normal response
   * - 5
     - a candidate arrives while ``tables_valid`` is 0
     - the candidate is looked up as usual; one error beat stands in place of
       the score

Where a packet meets several cases, the lowest code other than 5 is reported,
and code 5 only when no other applies. A write that meets codes 2 and 3
writes nothing and reports code 2 with 0 words written. Every error beat adds
one to ``ERROR_COUNT``. ``words written`` is 0 for every packet but a write.

Hashing
-------

For field ``f`` with ID ``x``, output bit ``j`` (0 to 15) of ``h`` is the
parity of ``x AND HASH_MASK[j]``, XOR bit ``j`` of ``HASH_SALT[f]``. Then
``row = h[8:0]`` and ``bank = (h[15:9] * NUM_BANKS) >> 7``, which is
``h[15:13]`` for 8 banks.

.. list-table::
   :header-rows: 1

   * - j
     - ``HASH_MASK[j]``
     - j
     - ``HASH_MASK[j]``
   * - 0
     - 0x0c0041f4
     - 8
     - 0xf13c3217
   * - 1
     - 0xad8a8a93
     - 9
     - 0x3c7aeac6
   * - 2
     - 0x121e4f14
     - 10
     - 0x21b48eb1
   * - 3
     - 0xae822674
     - 11
     - 0xbff0c7a7
   * - 4
     - 0x725652af
     - 12
     - 0x0ded4a27
   * - 5
     - 0x8f9c1493
     - 13
     - 0xef8a3283
   * - 6
     - 0x1101a923
     - 14
     - 0x31cf77fc
   * - 7
     - 0x3be501a0
     - 15
     - 0x43cf1b44

``HASH_SALT[f]`` for ``f`` = 0 to 31, eight a line:

::

   a4b2 a86b 80db 858c c508 37a9 9da7 1b72
   262a d0a9 82d4 6f78 04c9 faeb a02a e3a1
   6463 827b 4612 2fed aaec d8d9 129c 2d6d
   6e0a 2fb7 ab70 949e 682c f542 8632 ab78

Score arithmetic
----------------

Every step is exact in the widths given, so the score is bit-exact.

1. Each field ``f`` gives ``bank_f`` and ``row_f``. Its embedding vector
   ``e_f[0..31]`` is byte ``d`` of half ``row_f[0]`` of word ``row_f[8:1]`` of
   bank ``bank_f`` in partition ``p``, for dimension ``8p + d``. Its linear
   weight ``w_f`` is half ``row_f[0]`` of word ``row_f[8:1]`` of linear bank
   ``bank_f``.
2. Per dimension, ``S_d = sum over f of e_f[d]`` (signed, 13 bits). Per
   partition, ``Q_p = sum over f and its eight dimensions of e_f[d]^2``.
3. The partition's share is ``(sum over its eight d of S_d^2 - Q_p) / 2``,
   which is always an integer (signed, 28 bits). ``PW`` is the sum of the four
   shares (signed, 30 bits).
4. ``PS = (PW * PAIR_SCALE) >>> 16``, an arithmetic shift that rounds toward
   minus infinity.
5. Each weight is converted from BF16 to a signed fixed-point number with 16
   fraction bits, rounded toward zero: with exponent field ``E`` and fraction
   field ``M``, the magnitude is ``(128 + M) << (E - 118)`` for ``E >= 118``
   and ``(128 + M) >> (118 - E)`` otherwise, limited to ``2^24 - 1``. An
   exponent field of 0 (zero and denormals) gives 0, infinity gives
   ``2^24 - 1`` with its sign, and NaN gives 0. The sign bit negates the
   magnitude. ``LS`` is the sum of the 32 converted weights.
6. The logit is ``z = LS + PS + BIAS`` (signed, 16 fraction bits, 34 bits).
7. The sigmoid table holds 65 unsigned 16-bit points over ``z`` from -8 to +8
   in steps of 0.25. With ``u = z + 2^19``: for ``u < 0`` the score is point
   0, for ``u >= 2^20`` it is point 64, and otherwise, with
   ``k = u >> 14`` and ``t = u[13:0]``, it is
   ``P[k] + (((P[k+1] - P[k]) * t) >>> 14)``, the difference being signed.

Order, flow control and timing
------------------------------

- Responses leave in packet order. Scores are never dropped under
  back-pressure on egress: ingress stops instead.
- A configuration packet is handled after every earlier candidate's score has
  left on egress, and later packets wait for it. A write is therefore seen by
  every later candidate and read, and never by an earlier one.
- Two lookups on one bank are issued in successive cycles, the older
  candidate's first and, within a candidate, the lower field first. The order
  is otherwise not visible at the ports.
- Latency: with the block awake, its pipeline empty and ``m_axis_tready``
  high, a candidate whose every beat has its eight IDs on eight different banks
  has its score valid on egress at most 28 cycles after the cycle in which its
  fourth beat is transferred. This is the 24-cycle limit from the issue of the
  last lookup, which comes 4 cycles after that beat.
- Rate: back-to-back candidates of random IDs are scored at one per 7 cycles
  or better, and candidates whose beats have eight different banks each at one
  per 4 cycles.

Reset
-----

``rst_n`` may fall and rise at any time relative to ``clk``. It is
synchronized by two flops and stretched to at least 16 cycles, so a pulse of
one cycle resets the whole core. ``s_axis_tready`` and ``m_axis_tvalid`` fall
at most 4 cycles after ``rst_n`` falls and stay low until at least 16 cycles
after ``rst_n`` rises. A beat transferred in the cycles before the reset takes
effect is dropped with the packet it belongs to. A core
reset alone:

- drops every packet in progress, every score in flight and any response that
  has partly left on egress; the next egress beat starts a new response;
- keeps the tables and the table registers, and clears ``tables_valid``,
  ``ERROR_COUNT``, ``DISCARD_COUNT`` and ``IDLE_HOLD`` to their reset values;
- ends a running memory test, which the TAP then reads as aborted;
- leaves the TAP alone.

After a core reset the parser drops beats of kind 0 until a first beat
arrives, so the rest of a packet that was cut by the reset is never taken as a
new one.

``trst_n`` is asserted asynchronously, needs no ``tck``, and is released
through two ``tck`` flops. A TAP reset alone puts the TAP into
Test-Logic-Reset, clears its memory test request, and so aborts a running
memory test. Scoring goes on untouched.

Idle
----

When the block has been empty for ``IDLE_HOLD`` cycles (no beat offered or
held, no candidate, response or configuration in progress, no memory test),
its clock stops. It falls asleep, with ``s_axis_tready`` low, ``IDLE_HOLD`` to
``IDLE_HOLD`` + 18 cycles after the last transfer, memory test or reset. A
high ``s_axis_tvalid`` wakes it, and ``s_axis_tready`` then rises within 3
cycles. A beat offered in any cycle around the stop is either transferred and
handled, or not transferred; none is lost. A memory test request and a core
reset also wake the block.

Memory test and TAP
-------------------

The TAP follows IEEE 1149.1: a 4-bit instruction register, Capture-IR loads
``0001``, and Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0x1
     - 32 bits, 0x0C7A0001
   * - ``MBIST_CTRL``
     - 0x8
     - 1 bit, ``run``; Capture-DR loads the current value
   * - ``MBIST_STATUS``
     - 0x9
     - 42 bits: bit 0 ``done``, bit 1 ``aborted``, bits 41:2 ``fail[39:0]``
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit, captures 0

Data registers shift in and out least significant bit first. ``fail[b]`` for
``b`` = 0 to 7 is linear bank ``b``, and ``fail[8 + 8p + b]`` is bank ``b`` of
partition ``p``. ``fail`` holds a result only after a finished run (``done``
1, ``aborted`` 0), and a fail bit is then 1 when a read of that macro returned
wrong data. Otherwise it is undefined.

A run starts when ``run`` is written 1 over a 0. The request waits for the
packet in progress at the ingress port and for every packet taken before it:
ingress takes nothing more once that packet has ended, every packet taken is
handled, and every earlier response leaves egress. Then all 40 macros run
March C- at once (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0`` over
the 256 words; ``w0`` and ``w1`` write all-zero and all-one words), while
ingress waits. At the end ``done`` is 1, ``aborted`` 0, ``fail`` valid,
``tables_valid`` 0, and ingress resumes. ``done`` is 0 from the start of a run
until its end. ``aborted`` and ``fail`` are read only while ``done`` is 1. A
run changes only the 40 macros and ``tables_valid``. The sigmoid points and
the registers keep their values.

Writing ``run`` to 0 before the end, or a TAP reset, aborts the run: the
macros stop within a few cycles, ``done`` and ``aborted`` read 1, and
``tables_valid`` is 0. An abort while the request is held back takes effect in
the request's place: earlier packets are handled with ``tables_valid`` as it
was, and ``done`` and ``aborted`` read 1 once their responses have left. Every
core reset sets ``done`` and ``aborted`` to 1, also after a finished run. A
``run`` of 1 held through a core reset does not start a run until it is
written 0 and then 1, and a ``run`` written 1 while the core is in reset acts
as one held through the reset. After a finished run every word of the
embedding and linear tables reads 0. After an aborted run the tables hold a
mix of old and March data. Either way they must be written again before
``tables_valid`` is set.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two lookups on one bank
     - older candidate first, then lower field; one a cycle
   * - a configuration packet after candidates
     - waits until their scores have left
   * - candidates after a configuration packet
     - wait until its writes are done and its response has left
   * - a write, then a read of the same word in a later packet
     - the read returns the new word
   * - a memory test request in mid-packet
     - the packet finishes first, then earlier responses drain
   * - a memory test request during a configuration packet
     - as above: after that packet
   * - core reset during a memory test
     - the run ends; the TAP reads ``done`` and ``aborted``
   * - core reset and TAP reset together
     - both act as above
   * - a write of 1 to ``CONTROL`` and a memory test
     - cannot meet, since ingress waits during the test
   * - both slots finish in one cycle, or a younger candidate first
     - scores still leave in candidate order
   * - a beat offered as the clock stops
     - transferred and handled, or not transferred
