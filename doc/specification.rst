Kalausi-RHC specification
=========================

Kalausi-RHC corrects the exposure doses of 4,096 beamlets of a multi-beam mask writer
for resist heating. Each cycle it takes eight 8-bit doses, estimates the local resist
temperature of each beamlet from its own and its neighbours' recent deposits plus a
coarse base temperature, scales the dose by a temperature-indexed factor, requantizes
it to a 4-bit gray level and sends the gray levels, in blanking-plate order, to a
transmit PHY. The writer uses 64 chips, so 262,144 beamlets in all.

The chip is built in ASAP7 at 1.0625 GHz (941 ps) as a top level, ``kalausi_rhc``, with
four hardened lane partitions ``rhc_lane`` (``u_lane0`` to ``u_lane3``), one hardened
coarse-heating partition ``rhc_coarse`` (``u_coarse``) and the transmit PHY black box
``tx_phy`` (``u_phy``). Ports and registers are listed in the interface document.

Beam geometry
-------------

A chip serves 8 beam-array rows of 512 beamlets. Beamlet (r, c) has row r (0 to 7) and
chip column c (0 to 511). Lane l owns columns 128l to 128l+127 of every row. Inside a
lane the columns form 16 blocks of 8 columns, so c = 128l + 8j + i with block j (0 to
15) and offset i (0 to 7). The block index across the chip, 16l + j, is also the
coarse-map column.

A flash step is the exposure of all 4,096 beamlets once. Flash steps are numbered n =
0, 1, 2 ... from the end of a core reset.

Function
--------

This section defines the result. The reference model computes exactly this, and the
RTL must match it bit for bit in every gray level, every history record and every
frame, whatever the input stalls.

History record
~~~~~~~~~~~~~~

The history holds one 64-bit record per beamlet, ``{stamp[31:0], energy[31:0]}``.
Energy is the deposit energy of the beamlet's last flash step (20 bits used, bits 31:20
are zero). Stamp is that step's time stamp. After a core reset every record is zero.

Time stamp and step sideband
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dose input delivers 512 words per flash step. Words are counted from the first
word after a core reset, so word 512n is the first word of step n. ``dose_step`` is
read on the first word of a step only and is ignored on the other 511.

============  ===============  ================================================
bits          field            meaning
============  ===============  ================================================
14:0          ``advance``      time since the previous flash step, in stamp units
15            ``row_advance``  the coarse map moves on by one row (see coarse map)
============  ===============  ================================================

Every record is rewritten in every step, so the elapsed time of every term but north
is the step's ``advance``. Its 15 bits reach every time bin, the last one from 16,384
on.

The stamp of step n is ``now(n) = now(n-1) + advance(n)`` modulo 2^32, with
``now(-1) = 0``. An absolute step count is never sent, so an elapsed time is always a
difference of stamps.

Local temperature
~~~~~~~~~~~~~~~~~

Let H be the history as left by step n-1 and D the records written by step n. For
beamlet (r, c) of step n five terms are formed, each from a record (E, S):

=========  =====  ==================================  ===================
term       class  record                              exists when
=========  =====  ==================================  ===================
self       0      H(r, c)                             always
west       1      H(r, c-1)                           c > 0
east       1      H(r, c+1)                           c < 511
south      2      H(r+1, c)                           r < 7
north      3      D(r-1, c)                           r > 0
=========  =====  ==================================  ===================

A term that does not exist is zero. Lane boundaries inside the chip are not edges:
the west term of column 128l uses column 128l-1 of lane l-1.

Each term is ``E * K[class][bin]``, where the elapsed time is ``e = now(n) - S``
modulo 2^32 and ::

    bin = 0                             if e = 0
    bin = min(15, floor(log2(e)) + 1)   otherwise

so bin 1 is e = 1, bin 2 is 2 to 3, bin 3 is 4 to 7, and bin 15 is every e of 16,384
and more. The north term always has e = 0. K is the kernel table, 4 classes by 16
bins of 12-bit unsigned weights. Products are 32 bits and their sum ``sum5`` 35 bits.
Nothing in this sum saturates.

The temperature is ``temp = (sum5 >> 12) + base`` (24 bits, no overflow), where base
is the 16-bit base temperature of the beamlet's block (see base temperature).

Dose correction and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    index = min(63, temp >> 6)
    scale = T[index]                     16 bits, 0x8000 is 1.0
    corr  = (dose * scale) >> 15         9 bits
    gray  = min(15, (corr + 8) >> 4)     4 bits
    E'    = gray * LEVEL_ENERGY          20 bits

T is the 64-entry temperature table, and LEVEL_ENERGY is a 16-bit register. The record
``{now(n), E'}`` is written to the history at (r, c), and it is also the record D(r, c)
that the beamlet south of it reads as its north term in the same step.

Heat
~~~~

For each lane l and block j, a step's heat is ::

    heat = min(65535, (sum of E' over the 64 beamlets of the block) >> 10)

The lanes send 16 heat values per step each, 64 per chip, to the coarse partition.
The largest possible value is 61,439 (64 x 15 x 65,535 >> 10), so the limit is never
reached and the lane needs no clamp.

Coarse map
~~~~~~~~~~

The coarse map M holds 64 rows by 64 columns of 16-bit energies and covers the
trailing stripe. One row, ``cur``, lies under the beam array. The map is a ring: the
oldest row is ``cur+1`` (modulo 64) and the newest is ``cur``. After a core reset M is
zero and ``cur`` is 0.

Steps are taken in groups of four: group g is steps 4g to 4g+3. Heat of group g is
summed per column in an accumulator, ``A[col] = min(65535, A[col] + heat)`` for every
heat value of the group. When the last heat value of step 4g+3 has arrived, in this
order:

1. Merge: ``M[cur][col] = min(65535, M[cur][col] + A[col])`` for all 64 columns, and the
   accumulator of group g is cleared.
2. Advance: if any step of group g had ``row_advance`` set, ``cur = cur + 1`` modulo 64
   and the new row ``cur`` is cleared to zero (the ring reuses its oldest row).
3. Pass: the map is decayed and convolved in place, row by row from the oldest to the
   newest. For every cell ::

       new = min(65535, (WC * centre + WE * (sum of 4 edge cells)
                            + WK * (sum of 4 corner cells)) >> 8)

   using the old values of all nine cells. A neighbour beyond column 0 or 63, older
   than the oldest row or newer than the newest row, is zero. WC, WE and WK are 8-bit
   weights. Decay is their total weight below 256.
4. Broadcast: the 64 new values of row ``cur`` become base set g.

Heat of later steps never changes a map word inside a pass, because it waits in the
accumulator of its own group.

Base temperature
~~~~~~~~~~~~~~~~

Step n uses base set ``(n >> 2) - 2``, and a beamlet in chip block b (= c >> 3) takes
element b of that set. Steps 0 to 7 use zero. The set therefore changes only at a
group boundary and at the same step in every lane, whatever the input stalls.

Set g is complete at the latest about 1,300 cycles after the first word of step 4g+4
(merge 20, pass 1,100, broadcast 64 and the last heat's latency), and step 4g+8 starts
at least 2,048 cycles after step 4g+4, so a set is always ready before its first use.

Output order and frame
~~~~~~~~~~~~~~~~~~~~~~

Gray levels leave in blanking-plate order: row 0 columns 0 to 511, then row 1, up to
row 7. Sixteen gray levels form a 64-bit word, column 16w+i in bits 4i+3:4i, so a step
is 256 words. The bit stream of a step is word 0 bit 0 first. The PHY takes 40-bit
words, ``tx_data[39:0]``:

=========  ===================================================================
word       content
=========  ===================================================================
header     ``{8'hA7, n[15:0], 16'h5A3C}``, n being the flash step number
payload    410 words, word k holds stream bits 40k+39 to 40k (bit 40k in bit 0);
           the last word carries 24 stream bits and 16 zero bits
idle       ``40'h0``, sent whenever no frame is in progress
=========  ===================================================================

A frame is sent whole, header and 410 payload words back to back. Frames leave in step
order. A step that is dropped (see resets) is never framed, and its number is skipped.

Architecture
------------

Lane schedule
~~~~~~~~~~~~~

``LANE_BEAMLETS`` is 2, so a lane runs two slots. Slot A processes rows 0 to 3 and slot
B rows 4 to 7, one beamlet per cycle each. Input word p of a step (issue position p,
0 to 511) carries, for lane l, the slot A dose of beamlet (p[4:3], 128l + 8p[8:5] +
p[2:0]) in ``dose_data[16l+7:16l]`` and the slot B dose of the beamlet four rows lower
in ``dose_data[16l+15:16l+8]``. Slot A issues position p as its word is accepted. Slot
B runs one block (32 positions) behind: it issues position p-32 of the same step with
word p, and positions 480 to 511 of step n with words 0 to 31 of step n+1. Each lane
therefore buffers slot B doses for one block.

If no word is accepted in the cycle after the last word of a step, slot B drains its
last block alone, and ``dose_ready`` stays low for the 32 drain cycles. The next step
then starts after the drain. Input stalls otherwise put bubbles into both slots at
issue, and the pipeline itself never stops. Every beamlet carries its step's stamp,
base set and step number down the pipeline.

Every beamlet's north neighbour is issued at least 8 issue positions before it (row 4's
north neighbour is slot A's row 3 of the previous block).

History banks and reads
~~~~~~~~~~~~~~~~~~~~~~~

Bank r of a lane (a ``fakeregfile_128x64``, read and write on ``clk``) holds row r at
address ``c mod 128``. A slot at (r, c) reads its own row one column ahead (the east
record, later reused as self and then west), the north row and the south row. Each row
keeps its last two east records in a carry register between its visits, and column 0
of each bank is read once per step in a cycle in which that bank is idle. Slot A uses
banks k-1 to k+1 and slot B banks k+3 to k+5 for relative row k, so the slots never
share a read port. Each slot writes only its own row.

A bank's write clock is gated by its write enable, so it runs only in the cycles in
which a slot or the clear sweep writes that bank, about one cycle in four. The bank's
clock pins draw their energy on every edge whether or not the port is enabled. The read
clock is not gated, because the read paths into the window terms are the lane's
critical internal paths and a gate would move their launch.

Lane pipeline
~~~~~~~~~~~~~

Counted from the history read edge T0 of the beamlet:

======  =====================================================================
cycle   work
======  =====================================================================
T0      SRAM read edge (address registered the cycle before)
T1      read data registered with each term's time bin, forwarding compare
        prepared
T2      forwarding mux, weight select from the registered bins
T3-T4   five products, two-stage multipliers (ten per lane)
T5      five-term sum plus base temperature
T6      clamp and temperature table lookup
T7-T8   dose times scale, two stages
T9      requantize, deposit energy, record registered (forward bus and SRAM
        write data)
T10     SRAM write edge
======  =====================================================================

Forwarding rule. A north record read at T0 can be older than the step's deposit, since
stalls stretch the 8-position distance. Each slot keeps every record in its T9, T10 and
T11 registers, tagged with row and column. The consumer's compare is registered at its
T1, and T2 takes the newest matching record, else the SRAM data. This serves consumers
8 to 10 cycles behind the producer, whose T2 falls at the producer's T10 to T12. The
consumer 10 cycles behind reads on the producer's write edge, where the SRAM returns the
old record. A consumer 11 or more cycles behind reads the new record from the bank.
With the 8-position distance the north deposit enters its consumer's sum at the
producer's T13, one cycle inside the 14-cycle requirement. No stage may be added to
this loop.

Time bins. A record's bin is formed from its full 32-bit stamp and the consuming
beamlet's stamp, registered with the beamlet at T0, as the record enters that beamlet's
T1 register. Records that wait in a register first (row carries, column-0 reads, edge
records, the east-to-self-to-west shift) keep their full stamp until then, because a
column-0 read for step n happens before step n's stamp is known.

Loop latency under input stalls. The loop latency is counted in clock cycles from the
producer's history read edge T0 to the edge that registers the consumer's five-term sum,
less the cycles between the two issues in which the source offered no word
(``dose_valid`` low while ``dose_ready`` was high). Every other cycle counts, drain
cycles, cycles in which the design holds ``dose_ready`` low and any bubble of the
design's own among them. A consumer cannot be summed before its dose arrives, and the
pipeline never stops, so a source gap moves the consumer's issue and its sum together and
says nothing of the design. Outside resets the design holds ``dose_ready`` low only
between steps, for the drain or while no reorder half is free, and slot B drains its
last block without a bubble, so every loop takes 13 cycles. A
source gap of g cycles between the two issues moves the consumer's sum to the
producer's T(13+g), and that distance, with every cycle counted, is reported beside the
figure without a limit.

Edge exchange
~~~~~~~~~~~~~

Lane l sends each column-127 record of step n to lane l+1 (the west term of column 0 in
step n+1), and each column-0 record of step n-1 to lane l-1 when it reads it, before
step n overwrites it (the east term of column 127 in step n). Bank r reads column 0 at
slot A position 8(r-2) of step n for banks 2 to 7, and at positions 496 and 504 of step
n-1 for banks 0 and 1, where the bank is idle in both slots. Each lane holds one record
per row for each direction, and the top adds two register stages between lanes. The
exchange has no handshake. It relies on every lane issuing each position in the same
cycle, which holds because the top drives all four lanes from one register stage. Lane 0
receives no west records and lane 3 no east records, so those records stay zero.

The margins below are for input without gaps. Input gaps never narrow them.

- Eastward, the record is in the sending lane's ``edge_to_east`` register at the
  producer's T10, in the receiving lane's input register at T13 and in the row's west
  carry at T14. Its consumer is issued at least 25 positions later and loads the carry
  into its T1 register at the producer's T26 at the earliest, so the record waits at
  least 12 cycles. The receiving lane clears the carry at T2 of its own column-127
  beamlet of the same position, 12 cycles before the record arrives.
- Westward, a column-0 record read at position p (read edge at that position's T0) is
  in ``edge_to_west`` at T1, in lane l-1's input register at T4 and in that row's east
  edge register at T5. The record it replaces was last used 9 positions earlier, when
  column 127 of the same row loaded it at its T1, so it is replaced 13 cycles after its
  last use.

Coarse partition
~~~~~~~~~~~~~~~~

Four ``fakeram_256x64`` banks hold the map. Row r lies in bank ``r mod 4``, words
``16 (r >> 2)`` to ``16 (r >> 2) + 15``, four cells a word (column 4w+i in bits
16i+15:16i). The accumulator is two register arrays of 64 by 16 bits used by group
parity, so heat is never merged during a pass. The pass keeps rows r-1 and r in line
buffers, reads row r+1 and writes finished row r in place, in different banks. A pass
takes about 1,100 cycles. The broadcast then sends one value per cycle, column order,
to all lanes (each lane keeps its own 16, two sets by ``g mod 2``).

Top level
~~~~~~~~~

The dose input is registered at the pins and piped to the lanes. The top keeps the
stamp, the step number and the issue position. A write to the register port crosses
into ``clk`` by a four-phase handshake and is broadcast to all partitions on a
registered configuration bus.

Reorder buffer. Bank l (a ``fakeregfile_128x64``, written on ``clk`` and read on
``phy_clk``) holds lane l's gray levels for two steps, step n in half ``n mod 2``
(address ``64 (n mod 2) + 8r + w``, w the 16-column word within the lane). Each slot
finishes half a word (8 gray levels) every 8 cycles and writes it through the write
mask. Both slots finish in the same cycle, so slot B's half word is written one cycle
later. When a step's last half word is written, the half is handed to ``phy_clk`` by a
toggle through a synchronizer, and the step number goes with it as held data. The PHY
side frames the half and releases it by a toggle back. Step n+2 is not accepted until
half ``n mod 2`` is released.

Framer. On ``phy_clk``, a 64-to-40-bit gearbox reads the half in blanking-plate order
(row, then lane, then word) and sends one header and 410 payload words per step and
idle words otherwise. 411 of about 512 word clocks per step are used, which covers the
offset between the two free-running 1.0625 GHz clocks.

Clocks and modes
----------------

==========  ============================  ==========================================
clock       source                        period
==========  ============================  ==========================================
clk         port ``clk``                  941 ps
phy_clk     pin ``u_phy/word_clk_out``    941 ps nominal, asynchronous to ``clk``
reg_clk     port ``reg_clk``              10 ns, asynchronous
==========  ============================  ==========================================

The ``phy_clk`` tree returns to ``u_phy/word_clk``, to which ``tx_data[39:0]`` has 55 ps
setup and 25 ps hold.

Mode ``func`` has ``test_mode`` = 0. Mode ``shift`` has ``test_mode`` = 1 and ``scan_en``
= 1: clock muxes then clock the ``phy_clk`` and ``reg_clk`` domains from the ``clk`` port,
and every chain shifts at 100 MHz. All flops are scan flops. Every partition has two
chains, and the top two of its own, so the top has twelve ``scan_in``/``scan_out`` pairs.
Clock gates are instantiated by enable group through a wrapper whose test enable is
``test_mode``. Every enable of a register group includes the reset, so synchronous
resets reach gated registers. The history banks' write clocks are gated by the write
enable alone, since the banks hold no reset state. So are the registers without a reset
that another clock domain reads as held data (the port's request fields, the ``clk``
side's read data and the reorder halves' step numbers), so that a reset cannot change
them while the other domain is taking them.

Resets
------

All flops use synchronous resets, taken from reset synchronizers (ASAP7's scan flops
have no asynchronous reset). Each partition registers its ``rst_n`` once more.

=============  ==============  ===========================================================
reset          minimum         what it clears
=============  ==============  ===========================================================
``rst_n``      16 ``clk``      everything on ``clk``, including the stamp, step count and
                               tables, then starts the SRAM clear sweeps and requests a
                               reorder reset
``reg_rst_n``  4 ``reg_clk``   the register port's ``reg_clk`` side only
pll_lock low   none            requests a reorder reset (loss of lock)
=============  ==============  ===========================================================

Core reset. ``dose_ready`` falls at the third ``clk`` edge after ``rst_n`` falls, once
the reset has passed its synchronizer, and stays low until both sweeps have ended.
Words taken at the first three ``clk`` edges of the reset, the one at which
``dose_ready`` falls included, are lost with the rest of the state. Each lane then writes
zero records to all 128 addresses of its banks (128 cycles, ``cfg_ready`` rises 129
cycles after the lane's ``rst_n`` input rises) and the coarse
partition clears its 256 addresses (256 cycles). Configuration writes are ignored while
a partition is in reset. A register request
waits, unanswered, until the core reset ends, and is then served. A request that ``clk``
executed before the reset keeps its acknowledge through the reset, because the request
synchronizer and the acknowledge have no core reset, so it is not executed again.

Register reset. From the third ``reg_clk`` edge after ``reg_rst_n`` falls, ``reg_ack`` is
low and requests are ignored until the reset ends. A
write that had already crossed into ``clk`` completes, otherwise it is lost. After the
reset the port accepts no request until the ``clk`` side has ended any transfer in
progress.

Reorder reset. A core reset, or a loss of lock seen by ``phy_clk``, sets one reset
request in ``clk``, which resets both sides of the reorder buffer together. The PHY
domain also takes ``rst_n`` through its own reset synchronizer on ``phy_clk``, so a core
reset clears the framer directly as well.
The PHY side holds a sticky lock-lost flag until the request answers it, so a short
dip in ``pll_lock`` is never missed, and the ``clk`` side holds its reset until the PHY
side has answered both levels of a four-phase handshake. ``dose_ready`` is low during
it. If ``word_clk_out`` stops, the ``clk`` side waits. A step whose frame was not sent
whole because of a reorder reset is dropped and counted in ``DROPPED``, and the
next frame carries the next step number. History and heat are still written for a
dropped step. A core reset restarts step numbers, so it counts nothing.

Floorplan and sizes
-------------------

==========  ======  =============  ======================================
level       count   cells (plan)   macros
==========  ======  =============  ======================================
rhc_lane    4       25,000         8 x ``fakeregfile_128x64`` (history)
rhc_coarse  1       18,000         4 x ``fakeram_256x64`` (coarse map)
top         1       11,000         4 x ``fakeregfile_128x64``, ``tx_phy``
==========  ======  =============  ======================================

The die is about twice as wide as tall. Lanes 0 (north) and 1 (south) stand on the
west side and lanes 2 (south) and 3 (north) on the east, so lanes with adjacent columns
touch for the edge exchange. Each lane's ports face the centre, and the east lanes are
mirrored. The centre column holds the dose input under the north edge, the coarse
partition in the middle (wider than tall, equally far from the four lanes), and the
reorder banks and framer above the PHY at the south edge. The register port enters on
the west edge and reaches the centre through the channel between lanes 0 and 1.
Channels between partitions are at most 10 um.

Inside a lane the banks are unrotated, so their M4 pins stay on a vertical edge, and
are mirrored in pairs whose pins face one shared logic gap of about 20 um: two pairs
along the lane's north edge and two along its south edge. In the coarse partition the
four banks face each other across the logic.

The outline is derived in the floorplan notes from the first synthesis's cell area at
56% utilization of each partition. A first estimate, at 0.13 um2 a cell, is 425 by
213 um.

Power uses M1 to M6 in the partitions, with supply pins on M6, and an M8 and M9 mesh at
the top that also reaches the PHY's M8 pins. Static drop is 3% per rail, shared as 2%
at the top and 1% in each partition. For IR analysis each 128x64 bank draws 3 mW, each
256x64 bank 4 mW and the PHY 56 mW (80 mA at 0.70 V). Figures that rest on the abstract
SRAM models are estimates.
