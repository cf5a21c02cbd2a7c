==============================================================================
Tagus-SDM interface
==============================================================================

.. Ports, registers, packets and the outcome of every collision

1 Tile ports
==============================================================================

The tile ``sdm_tile`` has one parameter, ``LOOP_BUFFER_DEPTH``, whose default
is the value set for the hardened tile. Every port is synchronous to
``clk_core`` apart from ``rst_core_n``. The following table lists the ports.

======================  =====  ======  ==========================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================
``clk_core``            in     1       Core clock, 900 MHz
``rst_core_n``          in     1       Core reset, active low, asynchronous assert
``ex_bundle``           out    128     Bundle in the issue stage (IS)
``ex_bundle_valid``     out    1       ``ex_bundle`` holds a bundle to issue
``ex_stall``            out    1       Core stall; nothing advances in this cycle
``ex_ld0_data``         out    64      Load data of slot 0 (stage O)
``ex_ld1_data``         out    64      Load data of slot 1 (stage O)
``ex_ld_valid``         out    2       Bit i: ``ex_ld<i>_data`` carries a load
``ex_st0_data``         in     64      Store data of slot 0, driven in IS+2
``ex_st1_data``         in     64      Store data of slot 1, driven in IS+2
``cfg_req_valid``       in     1       Request packet present
``cfg_req_op``          in     3       Request operation (section 4)
``cfg_req_first``       in     1       First packet of a fabric transaction
``cfg_req_addr``        in     16      Request address
``cfg_req_data``        in     128     Request data
``cfg_req_credit``      out    1       One request buffer entry freed
``cfg_rsp_valid``       out    1       Response packet present
``cfg_rsp_error``       out    1       The request failed
``cfg_rsp_data``        out    64      Read data of the request
``scan_en``             in     1       Scan shift enable
``scan_in``             in     8       Scan chain inputs
``scan_out``            out    8       Scan chain outputs
======================  =====  ======  ==========================================

Every output is driven from a register. ``ex_bundle_valid``, ``ex_ld_valid``,
``cfg_req_credit`` and ``cfg_rsp_valid`` are also gated by the reset, so they
fall as soon as ``rst_core_n`` is asserted. The scan outputs are tied low in
the RTL and connected when scan is inserted.

2 Cluster ports
==============================================================================

The cluster ``sdm_cluster`` carries the execution interface of each tile to
its pins, with the prefix ``ex0_`` to ``ex5_`` in place of ``ex_`` for tiles
0 to 5 (``ex3_ld1_data`` is ``ex_ld1_data`` of ``u_tile3``). These ports are
wired straight to the tile ports, through port buffers only. The other ports
are listed in the following table.

======================  =====  ======  ==========================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================
``clk_core``            in     1       Core clock, 900 MHz
``clk_fab``             in     1       Fabric clock, 533 MHz, asynchronous
``rst_core_n``          in     1       Core reset, active low
``rst_fab_n``           in     1       Fabric reset, active low
``axi_awid``            in     4       Write address channel
``axi_awaddr``          in     32
``axi_awlen``           in     8
``axi_awsize``          in     3
``axi_awburst``         in     2
``axi_awvalid``         in     1
``axi_awready``         out    1
``axi_wdata``           in     128     Write data channel
``axi_wstrb``           in     16
``axi_wlast``           in     1
``axi_wvalid``          in     1
``axi_wready``          out    1
``axi_bid``             out    4       Write response channel
``axi_bresp``           out    2
``axi_bvalid``          out    1
``axi_bready``          in     1
``axi_arid``            in     4       Read address channel
``axi_araddr``          in     32
``axi_arlen``           in     8
``axi_arsize``          in     3
``axi_arburst``         in     2
``axi_arvalid``         in     1
``axi_arready``         out    1
``axi_rid``             out    4       Read data channel
``axi_rdata``           out    128
``axi_rresp``           out    2
``axi_rlast``           out    1
``axi_rvalid``          out    1
``axi_rready``          in     1
``scan_en``             in     1       Scan shift enable
``scan_in``             in     54      Scan chain inputs
``scan_out``            out    54      Scan chain outputs
======================  =====  ======  ==========================================

Scan bit ``8t + c`` is chain ``c`` of tile ``t``. Bits 48 to 50 are the
cluster's own ``clk_core`` chains and bits 51 to 53 its ``clk_fab`` chains.
The AXI signals not listed (lock, cache, protection, quality of service,
region and user) are not implemented, and the fabric is expected to tie them
off outside the cluster.

3 Execution interface
==============================================================================

3.1 Pipeline
------------------------------------------------------------------------------

A bundle is issued in a cycle in which ``ex_bundle_valid`` is 1 and
``ex_stall`` is 0. Stages are counted in unstalled cycles from that cycle
(IS). A stall cycle freezes every stage of the tile and of the datapath, so
all outputs except the replayed bank access keep their values through it.

=========  ==================================================================
Stage      Work seen at the ports
=========  ==================================================================
IS         ``ex_bundle`` and ``ex_bundle_valid`` show the bundle
IS+2       The datapath drives ``ex_st0_data`` and ``ex_st1_data`` for it
IS+3 (M)   Both slots access their banks
IS+5 (O)   ``ex_ld<i>_data`` and ``ex_ld_valid[i]`` show its load data
=========  ==================================================================

The tile samples ``ex_st<i>_data`` at the end of the unstalled cycle in which
the bundle stands in IS+2. The datapath samples load data at the end of an
unstalled cycle in which ``ex_ld_valid[i]`` is 1. Load data therefore reach
the datapath five unstalled cycles after issue.

When no bundle is issued, ``ex_bundle`` keeps the last bundle that stood in
IS and ``ex_bundle_valid`` is 0. A load register changes only when a load of
its slot reaches stage O, so ``ex_ld<i>_data`` keeps the last load data while
``ex_ld_valid[i]`` is 0. All execution outputs are 0 after reset.

3.2 Bundle fields
------------------------------------------------------------------------------

The tile decodes the fields in the following table. Bits 86 to 0 belong to the
datapath and are passed on unchanged.

===========  =========  =====================================================
Bits         Field      Meaning
===========  =========  =====================================================
127:124      SEQ_OP     0 NOP, 1 JUMP, 2 LOOP, 3 HALT, 4 to 15 NOP
123:115      TARGET     JUMP target, or LOOP end address
114:99       COUNT      LOOP iteration count; 0 runs the body once
98:93        SLOT1      Access of slot 1, through address unit 1
92:87        SLOT0      Access of slot 0, through address unit 0
===========  =========  =====================================================

Each slot field is laid out as in the following table.

=====  ==========  ==========================================================
Bit    Name        Meaning
=====  ==========  ==========================================================
5      EN          The slot accesses memory
4      STORE       1 store, 0 load
3      MODIFY      Post-modify the register set after forming the address
                   (with EN set)
2:0    SET         Register set of the slot's address unit
=====  ==========  ==========================================================

3.3 Sequencer
------------------------------------------------------------------------------

The program counter (PC) is 9 bits wide and addresses 512 bundles. Fetch has
two stages before IS. In F1 the next PC is selected and drives the program
RAM address (PC bit 8 selects the RAM) and the loop-buffer index. In F2 the
bundle is read from the RAM or the loop buffer into the issue register. The
next PC is chosen in this order:

1. hold, in a stall cycle;
2. the JUMP target, in the cycle in which the JUMP stands in IS;
3. the start of the innermost active loop, when the PC just fetched equals its
   end and its count is above 1;
4. PC + 1.

A level is tested only in a cycle in which neither of the first two rules
applies, so the bundle discarded behind a JUMP never counts a loop. After a
HALT nothing is fetched and no level counts. A level stays active after a
JUMP out of its body, until its end is fetched with a count of 1.

A LOOP or JUMP takes effect when it moves from F2 into IS. A LOOP at address
``p`` pushes a level with start ``p + 1``, end TARGET and count COUNT. The
least distance from a LOOP to its end is one bundle, so a loop body can be a
single bundle, and no issue slot is lost at a loop end or at a change of
fetch source. A JUMP costs one cycle: the bundle fetched behind it is
discarded and ``ex_bundle_valid`` is 0 for one cycle.

At the end of an iteration of the innermost level the count is decremented
and the PC returns to its start. When that count is 1 the level is removed,
and the next level out is tested in the same cycle against the same PC, so
nested loops that share an end address cost no cycle. An outer level counts
only when the inner one exits. Up to three levels can be active. A fourth
LOOP, a LOOP whose end lies below ``p + 1``, and a JUMP or LOOP placed at the
end address of an active level are not allowed, and their outcome is
undefined.

A HALT stops fetch when it enters IS. The HALT bundle issues, bundles behind
it are discarded, and the bundles already issued complete. The tile is busy
from a start until its last issued bundle has left stage O.

3.4 Loop buffer
------------------------------------------------------------------------------

The loop buffer holds ``LOOP_BUFFER_DEPTH`` bundles in flip-flops. A LOOP
whose body has at most that many bundles takes the buffer and clears it.
During the first iteration each bundle read from the program RAM is also
written to the buffer, and a later fetch inside the body reads the buffer
instead of the RAM wherever the entry has been written. A longer body is
always read from the RAM. The buffer has the RAM's latency, so a change of
source is not visible at the ports, and only power shows which one served.

3.5 Address units
------------------------------------------------------------------------------

Each address unit holds eight register sets. A set has the registers in the
following table. Addresses are 64-bit word addresses of 11 bits. The bank is
address bits 2:0 and the row in the bank is bits 10:3.

===========  =====  =========================================================
Register     Bits   Meaning
===========  =====  =========================================================
ADDR         11     Current address
STEP         11     Post-modify step, two's complement
BASE         11     First word of a circular buffer
LENGTH       11     Length of a circular buffer in words; 0 means linear
MODE         2      0 linear, 1 modulo, 2 bit-reversed, 3 linear
===========  =====  =========================================================

A slot with EN set uses the ADDR of its set as the access address. With
MODIFY set, ADDR is then replaced in IS by the post-modified value, so the
next bundle that names the set sees it. The post-modify rules follow the
modulo and bit-reversed addressing described in *Programmable DSP
Architectures*, chapter 4, section "Addressing modes", with the exact
arithmetic below. ``T = ADDR + STEP`` is formed as a signed integer.

=============  ==============================================================
Mode           New ADDR (bits 10:0 of the result)
=============  ==============================================================
Linear         ``T``
Modulo         ``T - LENGTH`` if ``T >= BASE + LENGTH``; ``T + LENGTH`` if
               ``T < BASE``; else ``T``
Bit-reversed   ``rev(rev(ADDR) + rev(STEP))``, where ``rev`` reverses the
               11 bits; the carry runs from bit 10 down to bit 0 and the
               carry out of bit 0 is dropped
=============  ==============================================================

A modulo buffer expects ``|STEP| <= LENGTH`` and ``BASE <= ADDR < BASE +
LENGTH``. Bit-reversed addressing of an N-point buffer expects a base aligned
to N and a step of N/2. Outside these ranges the table still gives the
result.

3.6 Bank access and conflicts
------------------------------------------------------------------------------

Both slots of a bundle access their banks in stage M. Two accesses of one
bundle to one bank are a conflict. One of them is granted in M, the other is
replayed in the next cycle, and ``ex_stall`` is 1 in that cycle. A conflict
therefore costs exactly one cycle, and a bundle has at most one. No
conflict arises between bundles. The outcomes where requests meet on one
bank or one word are given in the following table.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
Slot 0 and slot 1, both loads, one bank         Slot 0 first
Slot 0 and slot 1, both stores, one bank        Slot 0 first; on one word
                                                slot 1's value stays
A load and a store of one bundle, one bank      The load first, whatever
                                                its slot
A load and a store of one bundle, one word      The load returns the old
                                                value
Store in bundle k, load of that word in k+j     The load returns the store's
                                                value, for any j >= 1
Core access and DMA, one bank, one cycle        The core access; DMA waits
==============================================  ============================

A load returns the value of the latest earlier store to its word in bundle
order. Every read, core or DMA, is captured in a hold register in the cycle
after its access, so no read is lost to a stall, a replay or a DMA access
that follows it.

4 Configuration link
==============================================================================

4.1 Packets
------------------------------------------------------------------------------

The cluster's router sends a tile one request packet per cycle at most, with
``cfg_req_valid`` set. Each packet gets exactly one response packet, with
``cfg_rsp_valid`` set for one cycle, and a tile answers its packets in the
order received. The tile buffers two request packets. The router holds one
credit per buffer entry, starting with two after reset, spends one for each
packet sent, and gets one back for each cycle in which ``cfg_req_credit`` is
1. The tile frees an entry in the cycle it sends the entry's response.

=====  ===========  ============================  ============================
Op     Name         Address and data              Response
=====  ===========  ============================  ============================
0      SET_WRITE    register index in bits 7:0,   ``cfg_rsp_data`` 0
                    value in data bits 31:0
1      SET_READ     register index in bits 7:0    value in bits 31:0
2      PROG_WRITE   bundle address in bits 8:0,   ``cfg_rsp_data`` 0
                    bundle in data bits 127:0
4      DMA_WRITE    word address in bits 10:0,    ``cfg_rsp_data`` 0
                    word in data bits 63:0
5      DMA_READ     word address in bits 10:0     the word
3,6,7  reserved     none                          error
=====  ===========  ============================  ============================

Address bits above the ones listed are ignored. ``cfg_rsp_data`` is 0 with
every error response and with every write response.

4.2 Busy tile
------------------------------------------------------------------------------

A SET_WRITE to any register but CTRL, and every PROG_WRITE, is refused with
an error while the tile is busy, and changes nothing. The test is made when
the packet is served at the head of the buffer. SET_READ and DMA are served
at any time. A write of 0 to CTRL while the tile is busy is answered only
once the tile is idle, so a packet sent after its response always finds the
tile idle.

4.3 DMA
------------------------------------------------------------------------------

A DMA packet takes its bank in the first cycle in which no core access of
stage M or of a replay wants that bank. In a stall cycle only the replayed
access holds a bank. The tile counts the cycles that DMA packets wait for a
bank. The count restarts at 0 when a packet whose
``cfg_req_first`` is 1 reaches the head of the tile's request buffer, and it
is kept across the later packets of the same transaction. The count rises in each cycle in which the DMA packet at the
head is refused its bank, and the packet is answered with an error, making no
access, in the cycle in which the count reaches DMA_TIMEOUT. So is every later
DMA packet up to the next packet, of any operation, with ``cfg_req_first``
set. With DMA_TIMEOUT at 0 a packet that finds its bank free is served and one
that must wait fails at once. One fabric transaction
therefore waits at most DMA_TIMEOUT core cycles for banks in total.

4.4 Settings registers
------------------------------------------------------------------------------

Registers are 32 bits wide. Bits not listed read as 0 and are ignored on
write. A write to a read-only or unlisted index, and a read of an unlisted
index, is answered with an error. The registers are listed in the following
table, with their reset values.

=================  ============  =====  =====  =====================================
Index              Name          Bits   Reset  Function
=================  ============  =====  =====  =====================================
0x00               CTRL          0      0      Write 1 when idle: start at START_PC.
                                                Write 0 when busy: stop fetch as a
                                                HALT would. Read: the tile is busy.
0x01               STATUS        1:0    0      Read only. Bit 0 busy, bit 1 the
                                                last run ended with a HALT
0x02               START_PC      8:0    0      First bundle of a run
0x03               DMA_TIMEOUT   15:0   1024   DMA wait limit in core cycles
0x10 + 4l          LOOP_START    8:0    0      Level l (0 outermost) start
0x11 + 4l          LOOP_END      8:0    0      Level l end
0x12 + 4l          LOOP_COUNT    15:0   0      Level l remaining count: the
                                                pushed count less one per loop back
0x1C               LOOP_LEVELS   1:0    0      Active levels, 0 to 3
0x40 + 0x40u + 8s  ADDR          10:0   0      Unit u, set s
0x41 + 0x40u + 8s  STEP          10:0   0
0x42 + 0x40u + 8s  BASE          10:0   0
0x43 + 0x40u + 8s  LENGTH        10:0   0
0x44 + 0x40u + 8s  MODE          1:0    0
=================  ============  =====  =====  =====================================

A level that is not active keeps its last values.

A packet presented on the link in cycle c is served at the head of the
buffer from cycle c + 1. A start served in that cycle puts START_PC into F1 in
the next one, so the first bundle of the run stands in IS in cycle c + 4. A
stop served in cycle c + 1 lets the bundle standing in IS issue and discards
the bundle that would move into IS, and no level counts from that cycle. A
packet behind another is served from the cycle in which the response of the
one ahead is sent. STATUS bit 1 is set in the cycle in which a HALT enters
IS. A start clears STATUS bit 1 and the loop buffer, and keeps the loop levels
and register sets as they were written, so a run can begin inside a loop.
A write of 1 to CTRL while busy, and of 0 while idle, changes nothing and is
answered without error. A write to LOOP_LEVELS of any value above 3, over
all 32 bits, sets it to 3.

5 Fabric port
==============================================================================

5.1 Address map
------------------------------------------------------------------------------

Address bits 22:20 select the tile, and tiles 6 and 7 and any set bit among
31:23 give a decode error. The offset in a tile is decoded as in the
following table. Every beat is 16 bytes, and address bits 3:0 are ignored.

===================  =============  =========================================
Offset               Region         One beat holds
===================  =============  =========================================
0x00000 - 0x03FFF    Data memory    words ``2k`` (bits 63:0) and ``2k+1``
                                    (bits 127:64) at offset ``16k``
0x10000 - 0x11FFF    Program        bundle ``b`` at offset ``0x10000 + 16b``;
                                    write only
0x20000 - 0x20FFF    Settings       register ``r`` at ``0x20000 + 16r``, in
                                    bits 31:0
other                none           decode error
===================  =============  =========================================

5.2 Transactions
------------------------------------------------------------------------------

Only INCR bursts of 16-byte beats (AxSIZE 4) are served. Any other burst type
or size, whatever its address, is answered with SLVERR on every beat and
makes no access. A burst address advances by 16 bytes a beat and is decoded
beat by beat. W beats are taken only for a write whose AW has been accepted.

=====================  =======================================================
Beat                   Packets and response
=====================  =======================================================
Data write             a DMA_WRITE for each 64-bit half whose eight strobes
                       are set; a half with no strobe set is skipped; a half
                       with some strobes set is not written and gives SLVERR
Program write          a PROG_WRITE if all 16 strobes are set, else SLVERR
Settings write         a SET_WRITE if strobes 3:0 are set, else SLVERR
Data read              two DMA_READs, low word first
Program read           SLVERR, data 0
Settings read          a SET_READ, value in bits 31:0; bits 127:32 are 0
Decode error           no packet; DECERR, read data 0
=====================  =======================================================

A write's BRESP is DECERR if any beat had a decode error, else SLVERR if any
beat or packet failed, else OKAY. Each read beat has its own RRESP, and its
data are 0 where it is not OKAY.

Transactions are served one at a time, and the router starts a transaction
only when every response of the one before has arrived. After a core reset
the router sends no packet until its own reset has been released for two
cycles, which covers a tile's synchronizer releasing one cycle after the
router's; the clock-crossing FIFO's pointer synchronizers already impose
that delay. Writes complete in the order of their
AW handshakes and reads in the order of their AR handshakes, whatever their
IDs. When a read and a write are both waiting, the router takes them in turn.
A transaction that waits on a busy bank holds every transaction behind it,
for at most DMA_TIMEOUT core cycles (section 4.3). The port accepts up to four
write and four read transactions whose response (B, or the last R beat) has
not yet been presented, so up to five of each kind can wait for their
response handshakes.

6 Clocks and resets
==============================================================================

Each reset is asserted asynchronously and released on its own clock. Inside
each domain a reset synchronizer gives an asynchronously asserted reset for
the output gates, and a further two-flop synchronizer gives the synchronous
reset of every other register, so both edges of that reset are timed. The
synchronous reset follows the assertion by two clock cycles, in which the
gated outputs are already inactive.

=========================  ==================================================
Event                      Outcome
=========================  ==================================================
``rst_core_n`` asserted    Tiles and router reset and the tiles halt; program
                           and data memories keep their contents. The fabric
                           port holds AWREADY, WREADY and ARREADY low. Each
                           accepted read gets its remaining beats with
                           SLVERR. Each accepted write whose last W beat has
                           arrived gets SLVERR.
``rst_core_n`` released    A write still owed W beats takes them up to WLAST,
                           discards them and then gets SLVERR. New
                           transactions are accepted after that.
``rst_fab_n`` asserted     AXI valid and ready outputs fall at once, and the port's state is
                           lost. The router stops sending packets, waits for
                           every outstanding tile response and discards it.
                           Tiles keep running.
``rst_fab_n`` released     The clock-crossing FIFOs leave reset when both
                           domains are out of reset and the router has
                           drained, and the port then accepts transactions.
=========================  ==================================================

No port accepts a transfer while the logic behind it is in reset: READY
outputs are low while either domain is in reset or the router is draining.
A transaction accepted in the first cycle after a reset ends is served
normally.
