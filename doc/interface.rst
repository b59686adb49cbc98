Troon-ROC interface specification
=================================

Troon-ROC reads 32 strips of a GEM tracking chamber through four ADC ports,
finds pulses on each channel, and sends one 64-bit hit word per pulse on an
8-lane uplink. A 2-lane downlink carries configuration packets, and every
accepted packet is answered by a reply word on the uplink. This document
specifies what is seen at the chip's ports and registers. It is the reference
for the testbench and the reference model.

Numbers in this document are exact unless they are marked as a bound.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 135 MHz
   * - ``adc_clk``
     - in
     -
     - ADC bit clock, 100 MHz
   * - ``dl_clk``
     - in
     -
     - downlink forwarded clock, 40 MHz
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asynchronous
   * - ``adc_data[15:0]``
     - in
     - ``adc_clk``
     - ADC data, four lanes per port, port ``p`` on ``adc_data[4p+3:4p]``
   * - ``adc_frame[3:0]``
     - in
     - ``adc_clk``
     - ADC frame line, one per port
   * - ``dl_data[1:0]``
     - in
     - ``dl_clk``
     - downlink data
   * - ``up_clk``
     - out
     -
     - uplink forwarded clock, ``core_clk`` divided by 2
   * - ``up_frame``
     - out
     - ``up_clk``
     - uplink frame marker
   * - ``up_data[7:0]``
     - out
     - ``up_clk``
     - uplink data
   * - ``test_mode``
     - in
     - none
     - 0 in operation, 1 for scan test
   * - ``scan_en``
     - in
     - none
     - scan shift enable, used in test mode only
   * - ``scan_in[3:0]``
     - in
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``core_clk``
     - scan chain outputs, held low while ``test_mode`` is 0

All inputs are sampled on the rising edge of their clock. The three input
clocks are asynchronous to each other. ``test_mode`` and ``scan_en`` must be 0
in operation.

ADC ports
---------

Framing
~~~~~~~

Each ADC port delivers one frame every 20 ``adc_clk`` cycles. The frame line
is high for bit times 0 to 9 and low for bit times 10 to 19. Bit time 0 is the
first cycle in which the frame line is sampled high after it was sampled low.
A receiver leaving reset takes the frame line as low in the cycle before its
first sample. Lane ``j`` of port ``p`` carries the sample of channel ``8p + 2j`` in bit times
0 to 9 and the sample of channel ``8p + 2j + 1`` in bit times 10 to 19, most
significant bit first. Samples are 10-bit unsigned values.

A frame is complete when bit time 19 has been sampled. A frame whose frame line
is not high in every bit time from 0 to 9 and low in every bit time from 10 to
19 is discarded without notice, and the receiver waits for the next rising
edge of the frame line. A rising edge during bit times 10 to 19 is such an
edge and starts a new frame at once. Frames may follow each other without a
gap.

Time base
~~~~~~~~~

One counter of 20-cycle periods serves all four ports. Let E1, E2, ... be the
rising edges of ``adc_clk`` after ``rst_n`` rises, where ``rst_n`` rises at
least 1 ns away from any edge. Period 0 consists of edges E3 to E22, period 1
of E23 to E42, and so on. A frame has the time of the period that contains
the edge on which its bit time 19 is sampled. Times are 23 bits wide and wrap
from 2^23 - 1 to 0.

The time base is reset by ``rst_n`` only. The soft resets of the ADC domain
and of the core datapath do not move it.

Each port passes one entry per period to its pickoff lane: the frame that
completed in that period, or an empty entry when no frame completed in it. At
most one frame can complete in a period. A lane therefore advances in time
even when its ADC is silent or its frame line is stuck. A frame is passed at
the ``adc_clk`` edge after the one that samples its bit time 19. An empty
entry is passed at the end of its period, that is at the first edge of the
next period (E23 for period 0), together with a frame whose bit time 19 is
sampled on the period's last edge.

Port FIFO and sample counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries cross into the core clock domain through a four-entry FIFO per port.
When the FIFO is full, the entry of that period is lost. Every lost entry that
held a frame adds 8 to the port's dropped-sample counter, however many entries
are lost in a row and however long the core clock stops. The loss is counted
in the ADC domain at the ``adc_clk`` edge after the one that samples bit time
19 of the lost frame. The count reaches the core domain through a
synchronizer and changes there at the second or third rising edge of
``core_clk`` after that edge.

Every entry with a frame that the lane takes adds 8 to the port's
accepted-sample counter. A lane takes an entry, that is removes it from its
FIFO, when it has processed it. A port passes one entry per period, 27 core
cycles on average and at most three in any 40 ``adc_clk`` cycles. While both
clocks run at their nominal frequencies, a lane takes every entry at most 39
core cycles (a bound) after the port passed it, so the FIFO never holds more
than three entries and no entry is lost.

Pickoff lane
------------

Lanes and channels
~~~~~~~~~~~~~~~~~~

The chip is built with ``LANES`` = 2. Lane ``L`` processes the entries of
ports ``2L`` and ``2L + 1``, one entry at a time, taking one sample per core
cycle in channel order within the entry. When entries of both ports wait, the
lane alternates between them. With ``LANES`` = 4 lane ``L`` takes port ``L``,
and with ``LANES`` = 8 lanes ``2p`` and ``2p + 1`` take channels ``8p`` to
``8p + 3`` and ``8p + 4`` to ``8p + 7`` of port ``p``. The behaviour at the
ports is the same.
Every channel is processed independently of the others, with the rules below,
once per entry. In an empty entry a channel's sample is absent: the channel
keeps its state, except that a hit that is due to close in that entry is
closed.

Sample positions such as ``n - 1`` or ``n + 7`` below count the channel's
samples, that is entries with a frame. The time of a sample is the time of
its entry.

Configuration used by a channel: ``enable`` and threshold ``thr`` (10 bits) of
its CHANNEL register, baseline shift ``k`` (BASELINE), constant-fraction
factor ``F`` and delay ``d`` (CFD), and the freeze limit ``M`` (FREEZE).
Changes take effect from the next sample processed. Each sample is processed
under one configuration: every rule below, ``a[n-1] <= thr`` included, uses
the settings that the sample takes.

Baseline
~~~~~~~~

The baseline ``b`` is an 18-bit unsigned value in 10.8 fixed point. Its integer
part is ``bi = b >> 8``. For a sample ``x``:

- ``a = x - bi`` is the baseline-subtracted sample, an 11-bit signed value,
  computed with the baseline before this sample's update.
- ``above`` is true when ``a > thr``.
- ``delta = (x << 8) - b``, signed, and ``next = b + (delta >>> k)`` with an
  arithmetic shift, which rounds towards minus infinity.
- When ``above`` is true and the freeze count ``fc`` is less than ``M``, the
  baseline is frozen: ``b`` is kept and ``fc`` increases by 1.
- When ``above`` is true and ``fc`` is ``M`` or more (after ``M`` was
  lowered), ``b`` takes ``next`` and ``fc`` is kept.
- When ``above`` is false, ``b`` takes ``next`` and ``fc`` becomes 0.

A channel is unloaded after ``rst_n``, after a reset of its lane (core
datapath reset, BIST, ADC domain reset) and while it is disabled. The first
sample of an unloaded channel only loads the baseline: ``b = x << 8``,
``fc = 0``, the delay line and the previous constant-fraction value are set to
0, and the channel is loaded. That sample cannot trigger and is not part of
any hit.

Constant fraction
~~~~~~~~~~~~~~~~~

Each loaded channel keeps the last four values of ``a`` (``a[n-1]`` to
``a[n-4]``) and the previous constant-fraction value. For sample ``n``:

``cfd[n] = 16 * a[n-d] - F * a[n]``

with ``d`` from 1 to 4 and ``F`` from 0 to 15, so that the fraction is
``F / 16``. A crossing occurs at sample ``n`` when ``cfd[n-1] <= 0`` and
``cfd[n] > 0``. Its coarse time is ``t(n) - 1``, where ``t(n)`` is the time of
sample ``n``; that is the time of sample ``n - 1`` unless a pause (below) lies
between the two samples. Its fine time is

``fine = floor(64 * (-cfd[n-1]) / (cfd[n] - cfd[n-1]))``

which lies between 0 and 63. Crossings are detected on every sample of a
loaded, enabled channel, whether or not a hit is open.

Trigger and hit time
~~~~~~~~~~~~~~~~~~~~

A channel's samples pause when an entry of its port holds no frame or
entries of the port are lost to a full FIFO, for any number of periods. A
pause lies between samples ``m`` and ``n`` when ``t(n) - t(m)`` is larger than
``n - m``.

A channel triggers at sample ``n`` when ``a[n] > thr`` and ``a[n-1] <= thr``.
A trigger while no hit is open opens a hit. The hit's time is taken from a
crossing as follows, in this order:

1. a crossing at the trigger sample ``n``;
2. otherwise the later of any crossings at samples ``n - 1`` and ``n - 2``
   with no pause between them and sample ``n``;
3. otherwise the first crossing at a later sample with a time of at most
   ``t(n) + 7``;
4. otherwise, at the channel's slot of the first entry with a time of
   ``t(n) + 7`` or later, the hit takes coarse time ``t(n) - 1``, fine time 0,
   and its fallback flag is set. Without a pause that entry holds sample
   ``n + 7``; it can be an empty entry.

A crossing before a pause thus never times a hit after it. Every hit has its
coarse time ``tc`` by its channel's slot of the first entry with a time of
``tc + 8`` or later, with ``tc`` between ``t(n) - 3`` and ``t(n) + 6``.

Closing and measurement
~~~~~~~~~~~~~~~~~~~~~~~

A hit with coarse time ``tc`` closes when its channel's slot of the first
entry with a time of ``tc + 16`` or later is processed, an empty entry
included. A hit that takes its fallback time in that slot (entries lost to a
full FIFO) closes in it. Entries follow each other period by period, so that
is the entry with time ``tc + 16`` unless entries were lost to a full FIFO. After such a loss the hits of one bank can
leave out of time order by up to the spacing of the entries that were taken. Its hit word is then passed to the
channel's bank. Because every hit closes exactly 16 periods after its coarse
time, each lane passes its hits in time order, and hits of one period in
channel order.

The amplitude is the largest ``a`` and the charge the sum of ``max(a, 0)``
over the samples from the trigger sample up to, but not including, the close
sample. The charge saturates at 65535. The pile-up flag is set when a second
trigger occurs while the hit is open (after its trigger sample and before its
close sample). The close sample is processed as an ordinary sample of a
channel with no open hit, so it can open the next hit.

An open hit is discarded at its channel's next slot after the channel is
disabled, in an empty entry too, and when its lane is reset.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - tag: 0 and the channel number (0 to 31)
   * - 57:35
     - coarse time ``tc``
   * - 34:29
     - fine time
   * - 28:19
     - amplitude, unsigned
   * - 18:3
     - charge
   * - 2
     - fallback: no crossing was found for this hit
   * - 1
     - pile-up
   * - 0
     - loss: the bank dropped at least one hit since it last stored one

Banks and merge
---------------

Bank ``B`` stores the hits of channels ``4B`` to ``4B + 3`` in arrival order.
It holds 256 hits in its SRAM plus one in its head register. A hit that arrives
when a bank holds 257 hits is dropped, the bank's LOST counter increases by 1
(saturating at 65535), and the loss flag is set in the next hit that the bank
stores.

A head is eligible for release when every lane whose port is out of reset has
finished the entry with time ``tc + 16``, where ``tc`` is the head's coarse
time; the entries that a lane finished before an ADC domain reset count after
its release. While the ADC domain is held in reset, every head is eligible once the
lanes have drained. Times are compared modulo 2^23: ``a`` is older than ``b``
when ``(a - b) mod 2^23 >= 2^22``. Among eligible heads the oldest is sent
first, and equal times go to the lower bank. A bank whose head register is
empty while its SRAM holds hits blocks every release until its head is
loaded. The uplink thus sends hits in order of coarse time, channel and bank,
and never sends a hit after a younger one.

Contention in a bank: the SRAM has one port. A write from the lane takes the
port first, and a read that loads the head register waits for a free cycle. A
hit that arrives at an empty bank whose head register is empty, or is emptied
in the same cycle, goes straight into the head register.

Uplink
------

Bit times and words
~~~~~~~~~~~~~~~~~~~

``up_clk`` runs at ``core_clk / 2`` from the end of reset. ``up_frame`` and
``up_data`` change only on the falling edge of ``up_clk`` and are sampled by
the receiver on its rising edge. One ``up_clk`` cycle is one bit time and
carries 8 bits.

A word takes 8 bit times: ``up_data`` carries bits 63:56 in the first bit time
and bits 7:0 in the last. ``up_frame`` is high in the first bit time of a word
and low in the other seven. Between words the uplink sends idle bit times with
``up_frame`` and ``up_data`` low, one bit time at a time, so a word can start on
any bit time.

CRC
~~~

A CRC of 2 bit times follows a group of words. ``up_frame`` is high in both
CRC bit times, which marks it apart from a word start. The CRC carries bits
15:8 in its first bit time and bits 7:0 in its second. It is CRC-16 with the
polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion,
computed over the bytes of the group's words in the order sent.

A group ends after its 16th word, or earlier when a word could start and no
word is waiting while the group holds at least one word. The next group starts
with the next word. A receiver finds word and CRC boundaries from
``up_frame`` alone: a high bit time after idle or after the end of a word or
CRC starts a CRC when the following bit time is also high, and a word
otherwise.

Scheduling
~~~~~~~~~~

At each bit time where nothing is being sent, the uplink starts, in this
order of precedence: a CRC when the group holds 16 words; a word when a hit or
a reply waits; a CRC when the group holds words; an idle bit time. When a hit
and a reply both wait, the one of the kind not sent last goes first, so
neither waits more than one word for the other. After ``rst_n`` a hit goes
first.

With hits waiting all the time the uplink sends 16 words in 130 bit times,
8.31 million words per second, less the replies.

Merge latency
~~~~~~~~~~~~~

The first bit time of a hit starts at most 10 core cycles after its head
becomes the oldest eligible head, unless a reply is queued before the hit's
word starts. When a word is being sent at that time, or a hit already taken
waits for the uplink, the 10 cycles count from the end of the last of those
words, because the merge takes the next head while a word is on the uplink.
A CRC in progress is part of the 10 cycles. A full bank that has just handed
its head to the merge reads its next head before it takes the next write, so
that its capacity stays 257. From outside, an isolated hit's word starts at
most 64 core cycles after the last bit of the latest frame with time
``tc + 16`` among the four ports. For a port with no frame in that period,
the bound counts from the end of the period.

Downlink
--------

Symbols
~~~~~~~

Each rising edge of ``dl_clk`` carries one symbol of two bits, ``dl_data[1]``
first. A packet is sent as a bit stream, most significant bit first, two bits
per symbol. The idle symbol is ``00``.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - start code
     - 8
     - 0xA5
   * - command
     - 8
     - 0x01 write, 0x02 read
   * - address
     - 8
     - register address
   * - data
     - 16
     - value to write, any value for a read
   * - CRC
     - 16
     - CRC-16 as on the uplink, over command, address and data

A start code is recognised only after at least 4 idle symbols, or as the first
symbols accepted after ``rst_n``. A packet is accepted when its CRC matches. A
packet with a bad CRC is dropped and CRC_ERRORS increases. A packet whose
symbols stop arriving (``dl_clk`` stopped) is dropped and TIMEOUTS increases
when 64 core cycles pass with no symbol, counted from the cycle in which the
downlink logic takes the last symbol of its start code, or its latest symbol
after that. A shorter pause is no drop. A symbol reaches the downlink logic
2 to 4 core cycles (a bound) after the rising edge of ``dl_clk`` that samples
it, with no further edge of ``dl_clk``, so a packet whose last symbol has been
sampled is never dropped by a stop of ``dl_clk`` after it. A packet cut short on a running ``dl_clk`` is completed by the idle
symbols that follow and so fails its CRC. After a drop or a completed packet
the downlink again waits for 4 idle symbols and a start code.

Every accepted packet is executed and answered by one reply word. A write to
a read-only or unmapped address changes nothing and is answered with the
error status, as is an unknown command. A read of an unmapped address returns
0 with the error status.

Execution timing
~~~~~~~~~~~~~~~~

The cycles of a packet are counted on ``core_clk`` from cycle 0, in which the
downlink logic takes the packet's last CRC symbol. Symbols cross into the core
domain through a synchronizer, so cycle 0 starts 2 to 4 core cycles (a bound)
after the rising edge of ``dl_clk`` that samples that symbol.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the last CRC symbol is taken and the CRC is checked
   * - 1
     - the accepted packet is decoded
   * - 2
     - a read takes the register's value in this cycle, and a write changes
       its register at the rising edge of ``core_clk`` that ends it
   * - 3
     - the reply word enters the reply queue at the rising edge that ends it
   * - 4
     - with the uplink free and the reply first in line, its first bit time
       starts with the falling edge of ``up_clk`` at the end of cycle 4, or at
       the end of cycle 5 when ``up_clk`` rises there

A write therefore acts at least 2 core cycles before its reply starts on the
uplink. A write to BIST_CONTROL that starts a run sets BIST_STATUS bit 1 at the
rising edge that ends cycle 3.

Reply word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - tag 0x20
   * - 57:56
     - status: 0 write done, 1 read data, 2 error
   * - 55:48
     - command
   * - 47:40
     - address
   * - 39:24
     - data: the packet's data for a write, the value read, 0 for a read of
       an unmapped address, or the packet's data on any other error
   * - 23:0
     - 0

Replies are queued in order, four deep. Packets arrive at most once per 28
downlink symbols (700 ns), and a reply waits at most one hit word, so the
queue does not overflow.

Registers
---------

Registers are 16 bits wide. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x7C01
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 holds the ADC domain in reset, bit 1 holds the core datapath in
       reset
   * - 0x02
     - BASELINE
     - RW
     - 4
     - bits 3:0 baseline shift ``k``
   * - 0x03
     - CFD
     - RW
     - 0x18
     - bits 3:0 fraction ``F``, bits 5:4 delay ``d - 1``
   * - 0x04
     - FREEZE
     - RW
     - 32
     - bits 7:0 freeze limit ``M``
   * - 0x05
     - BIST_CONTROL
     - WO
     - 0
     - writing 1 to bit 0 starts a BIST run; reads as 0
   * - 0x06
     - BIST_STATUS
     - RO
     - 0
     - bit 0 done, bit 1 running, bits 15:8 pass of banks 7 to 0
   * - 0x07
     - BIST_FAIL
     - RO
     - 0
     - bit 15 a failure was recorded, bits 10:8 its bank, bits 7:0 its address
   * - 0x08
     - CRC_ERRORS
     - RO
     - 0
     - downlink packets with a bad CRC, saturating
   * - 0x09
     - TIMEOUTS
     - RO
     - 0
     - downlink packets dropped by time-out, saturating
   * - 0x10 + B
     - LOST_B
     - RO
     - 0
     - hits dropped by bank ``B``, saturating
   * - 0x20 + 4p
     - ACCEPTED_LO_p
     - RO
     - 0
     - bits 15:0 of port ``p``'s accepted-sample count
   * - 0x21 + 4p
     - ACCEPTED_HI_p
     - RO
     - 0
     - bits 31:16 of the count, as captured by the last read of
       ACCEPTED_LO_p
   * - 0x22 + 4p
     - DROPPED_LO_p
     - RO
     - 0
     - bits 15:0 of port ``p``'s dropped-sample count, as captured
   * - 0x23 + 4p
     - DROPPED_HI_p
     - RO
     - 0
     - bits 31:16 of the dropped-sample count, as captured
   * - 0x40 + c
     - CHANNEL_c
     - RW
     - 0x8028
     - bit 15 enable, bits 9:0 threshold ``thr`` of channel ``c``

A read of ACCEPTED_LO_p returns the low half of the accepted count and, in
the same cycle, captures the high half and the whole dropped count of port
``p``, so that the four reads of a port give one consistent snapshot. The
sample counters are 32 bits wide, wrap, and are reset by ``rst_n`` only. The
LOST counters are cleared by every reset of the core datapath.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read returns a counter's value in cycle 2 of its packet, before an
  increment at the rising edge that ends that cycle.
- A write to BIST_CONTROL while a run is in progress is ignored, and answered
  as a write.
- CONTROL can be written during a BIST run. The run completes with valid
  results whatever CONTROL holds.

Resets
------

Chip reset
~~~~~~~~~~

``rst_n`` low resets everything asynchronously. ``up_clk``, ``up_frame`` and
``up_data`` are low while it is low. It is released in each clock domain by a
two-stage synchronizer: the domain leaves reset at the second rising edge of
its clock after ``rst_n`` rises (E2 in the ADC domain). The first ADC frame
that can be accepted is one whose bit time 0 is sampled at E3 or later. The
first downlink symbol that can be accepted is sampled at the fourth rising
edge of ``dl_clk`` after ``rst_n`` rises or later, provided ``core_clk`` runs.
``up_clk`` starts toggling within 4 core cycles of ``rst_n`` rising.

ADC domain reset
~~~~~~~~~~~~~~~~

Setting CONTROL bit 0 holds the four ADC receivers in reset and clears the four
port FIFOs. The time base keeps running. Frames are discarded while the
reset is held, the lanes discard their open hits and unload their channels,
and every stored hit is released and sent, oldest first. Configuration, the
sample counters, the uplink and the downlink are not affected.

Clearing the bit releases the receivers through a synchronizer. The first
frame that can be accepted is one whose bit time 0 is sampled at least 4
``adc_clk`` cycles after the reply to the clearing write has started on the
uplink; a frame that starts earlier may or may not be accepted. Its channels
load their baselines from their first sample.

Core datapath reset
~~~~~~~~~~~~~~~~~~~

Setting CONTROL bit 1 holds the lanes, the banks and the merge in reset. Stored
hits are discarded without being counted as lost, the LOST counters and any
pending loss flag are cleared, and the port FIFOs are cleared. The ports
discard frames and the sample counters do not move. The register file, the
uplink, its reply queue and the downlink keep running, so every packet is
still answered. A word already started on the uplink is completed.

Clearing the bit releases the datapath. The first frame that can be accepted
is one whose bit time 0 is sampled at least 4 ``adc_clk`` cycles after the
reply to the clearing write has started on the uplink; a frame that starts
earlier may or may not be accepted.

Timing of CONTROL writes
~~~~~~~~~~~~~~~~~~~~~~~~

A write that sets a hold bit acts in the core domain at the rising edge of
``core_clk`` that ends cycle 2 of its packet, at least 2 core cycles before
its reply starts on the uplink, and in the ADC domain at the latest 4
``adc_clk`` cycles after the reply has started. Hits that close between the
packet's last symbol and that point may or may not be sent.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 every domain's reset follows ``rst_n`` directly, past
the synchronizers and the soft-reset bits, and the ADC and downlink logic is
clocked by ``core_clk``. The first downlink symbol that can be accepted is
then sampled at the second rising edge of ``core_clk`` after ``rst_n`` rises.
The SRAMs are not accessed.

Memory BIST
-----------

A write of 1 to BIST_CONTROL bit 0 starts a run. The run holds the lanes, the
banks' pointers and the merge in reset, tests the eight banks two at a time
(banks 0 and 1 first), and then releases them with every bank empty. Stored
hits and open hits are discarded, and the ports discard frames during the run
as in a core datapath reset. The run clears the LOST counters and any pending
loss flag too, as a core datapath reset does. The run takes about 20,600 core
cycles (0.15 ms).

Each pair is tested by March C- twice, first with solid data and then with
checkerboard data. The elements are: write 0 in any order; ascending read 0
and write 1; ascending read 1 and write 0; descending read 0 and write 1;
descending read 1 and write 0; read 0 in any order. With solid data, 0 is
0x0000000000000000 and 1 is its inverse. With checkerboard data, 0 at an even
address is 0x5555555555555555 and at an odd address 0xAAAAAAAAAAAAAAAA, and 1
is the inverse.

BIST_STATUS bit 1 is high during a run, bit 0 is cleared at the start and set
at the end, and the pass bits read 0 during a run. The first frame that can be
accepted after a run is one whose bit time 0 is sampled at least 4
``adc_clk`` cycles after a reply that shows the run done has started on the
uplink; a frame that starts earlier may or may not be accepted. A bank passes
when every read returned the expected value. The first failing read in test
order is recorded in BIST_FAIL, the lower bank first when both banks of a pair
fail on the same read. Results are cleared at the start of a run and are reset
by ``rst_n`` only, so a core datapath reset held before or during a run does
not change them.
