Rancagua-BIT interface
======================

Rancagua-BIT (`rancagua_bit`) connects the programmable fabric to the SoC's NoC. The fabric side is a
bank of 448 input and 328 output pins on `fabric_clk`, grouped in 8-bit lanes. The NoC side is a
128-bit AXI4 manager port, two AXI4-Stream ports in each direction and 32 interrupt lines on
`bus_clk`. A 32-bit AHB-Lite slave on `fabric_clk` holds the pin map and the status registers.
This note gives everything that is visible at the ports and registers. Internal structure is in
the plan.

Clocks and resets
-----------------

============== ===== ======================================================================
Port           Dir   Meaning
============== ===== ======================================================================
bus_clk        in    NoC clock, 850 MHz (1 GHz in the 1 GHz grade, `rancagua_bit_1g`)
bus_rst_n      in    asynchronous active-low reset of the NoC side
fabric_clk     in    fabric clock, 100 to 500 MHz, asynchronous to `bus_clk`; also HCLK
fabric_rst_n   in    asynchronous active-low reset of the fabric edge
ahb_hresetn    in    AHB-Lite HRESETn, asserted and released synchronously to `fabric_clk`
============== ===== ======================================================================

`bus_rst_n` and `fabric_rst_n` may assert at any time. Each is synchronized in its own domain
(assertion asynchronous, release after two flops). `ahb_hresetn` is sampled at `fabric_clk`
edges like any AHB-Lite input.

We call the *fabric side* the edge pipelines and the fabric half of every FIFO. The fabric side is
held in reset while any of these holds:

- `fabric_rst_n` is low,
- `ahb_hresetn` is low,
- CTRL.EDGE_EN is 0 (it is cleared by `ahb_hresetn`),
- STATUS.BUS_RESET is 1 (see the bus reset below).

The tile stretches every fabric-side reset: the fabric side leaves reset 16 `fabric_clk` cycles
after the last of its causes has ended, and only then does it accept beats, raise READY or
forward interrupts. READY rises at most 5 `fabric_clk` cycles after that. The *bus side* is
everything on `bus_clk` and is reset by `bus_rst_n` alone. The AHB-Lite slave and the
configuration registers are reset by `ahb_hresetn` alone.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=============== ==========================================================================
Reset           Minimum low time
=============== ==========================================================================
bus_rst_n       8 `fabric_clk` cycles and 8 `bus_clk` cycles, whichever is longer
fabric_rst_n    8 `fabric_clk` cycles and 8 `bus_clk` cycles, whichever is longer
ahb_hresetn     1 `fabric_clk` cycle (one sampled low edge)
=============== ==========================================================================

Both clocks must run during `bus_rst_n` and `fabric_rst_n`. A reset shorter than its minimum
leaves the FIFOs in an undefined state.

Fabric edge
-----------

Pins and lanes
~~~~~~~~~~~~~~

======================= ===== ==================================================
Port                    Dir   Meaning
======================= ===== ==================================================
fabric_in[447:0]        in    56 inbound lanes; lane s is pins 8s+7 to 8s
fabric_out[327:0]       out   41 outbound lanes; lane s is pins 8s+7 to 8s
======================= ===== ==================================================

Every pin is sampled or driven by a flop at the pin on the rising edge of `fabric_clk`. The
tile works on *logical* vectors `lin[447:0]` and `lout[327:0]`, also in lanes of 8 bits. The pin
map decides which physical lane (slot) carries each logical lane, and the inversion registers
invert single pins.

Pin map
~~~~~~~

P is the number of positions per lane, 8 in this design. For a direction with N lanes, lane
number l has the window start

  w(l) = min(max(l - P/2, 0), N - P)

Inbound (N = 56), logical lane l reads slot w(l) + MAP_IN[l], with MAP_IN[l] in 0 to P-1.
Outbound (N = 41), slot s is driven by logical lane w(s) + MAP_OUT[s]. The reset value of every
field is the identity, l - w(l), so that after reset logical lane l is slot l in both
directions. Two logical lanes may read one slot, and two slots may show one logical lane; the
tile does not check the map.

Each pin has an inversion bit: INV_IN[i] for `fabric_in[i]` and INV_OUT[i] for `fabric_out[i]`,
indexed by pin, not by logical bit. With bit b of lane l:

- inbound: lin[8l+b] = fabric_in[8s+b] XOR INV_IN[8s+b], with s = w(l) + MAP_IN[l],
- outbound: fabric_out[8s+b] = lout[8l+b] XOR INV_OUT[8s+b], with l = w(s) + MAP_OUT[s].

Pipeline latency
~~~~~~~~~~~~~~~~

The pin flop and a retiming flop behind the map give two cycles in each direction. A value on
`fabric_in` in cycle t is seen by the tile's logic in cycle t+2. A value that the logic puts out
in cycle t is on `fabric_out` in cycle t+2. The flow-control rules below count in cycles at the
pins and already include these flops.

While the fabric side is in reset, every `fabric_out` pin outside the status lane shows its
inversion bit (logical 0). The forcing is asynchronous on `fabric_rst_n`: the pins change when the
reset asserts, without a clock edge. For the other causes the pins are at logical 0 from the edge
that samples `ahb_hresetn` low, and from the second `fabric_clk` edge after the end of the data
phase that clears EDGE_EN. Apart from BRST_ACK (*STATUS*), inbound pins are ignored while the
fabric side is in reset, and a pin whose inversion bit is 1 reads as logical 0 in the first cycles
after release even if the pin flop held 0 during the reset.

Logical lane table
~~~~~~~~~~~~~~~~~~

The channels are packed into lanes across lane boundaries. Fields are listed with their logical
bit range. Addresses are in 16-byte beats (address bits 31 to 4). Lengths are beats minus one.

Inbound, `lin` (448 bits, lanes 0 to 55):

=============== ============ ===========================================================
Bits            Channel      Field
=============== ============ ===========================================================
31:0            irq          interrupt requests, level, active high
32              control      BRST_ACK, acknowledge of STATUS.BUS_RESET
33              wresp        WRESP_READY, the fabric accepts write responses
34              wreq         WREQ_VALID
62:35           wreq         WREQ_ADDR, address bits 31:4
73:63           wreq         WREQ_LEN, beats minus one (1 to 2048 beats)
76:74           wreq         WREQ_PROT, AXI4 AxPROT
77              rreq         RREQ_VALID
105:78          rreq         RREQ_ADDR, address bits 31:4
116:106         rreq         RREQ_LEN, beats minus one
119:117         rreq         RREQ_PROT
120             wdata        WD_VALID
248:121         wdata        WD_DATA, 128 bits, byte 0 in bits 128:121
264:249         wdata        WD_STRB, one strobe per byte
265             rdata        RD_READY, the fabric accepts read data
266             tx0          TX0_VALID (stream to `m_axis0`)
330:267         tx0          TX0_DATA, 64 bits
338:331         tx0          TX0_KEEP
339             tx0          TX0_LAST
355:340         tx0          TX0_USER, 16 bits
356             tx1          TX1_VALID (stream to `m_axis1`)
420:357         tx1          TX1_DATA
428:421         tx1          TX1_KEEP
429             tx1          TX1_LAST
445:430         tx1          TX1_USER
446             rx0          RX0_READY, the fabric accepts stream `s_axis0`
447             rx1          RX1_READY, the fabric accepts stream `s_axis1`
=============== ============ ===========================================================

Outbound, `lout` (328 bits, lanes 0 to 40):

=============== ============ ===========================================================
Bits            Channel      Field
=============== ============ ===========================================================
7:0             status       STATUS[7:0], as in the register
8               wresp        WR_VALID, one write response
10:9            wresp        WR_RESP, worst BRESP of the request
11              wreq         WREQ_READY
12              rreq         RREQ_READY
13              wdata        WD_READY
14              rdata        RD_VALID
142:15          rdata        RD_DATA, 128 bits
144:143         rdata        RD_RESP, RRESP of this beat, or of the read on the last beat of a split read
145             rdata        RD_LAST, last beat of a read request
146             rx0          RX0_VALID (stream from `s_axis0`)
210:147         rx0          RX0_DATA
218:211         rx0          RX0_KEEP
219             rx0          RX0_LAST
235:220         rx0          RX0_USER
236             rx1          RX1_VALID (stream from `s_axis1`)
300:237         rx1          RX1_DATA
308:301         rx1          RX1_KEEP
309             rx1          RX1_LAST
325:310         rx1          RX1_USER
326             tx0          TX0_READY
327             tx1          TX1_READY
=============== ============ ===========================================================

Flow control across the edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is no handshake at the edge. A beat is one cycle with its VALID bit high, and it is
transferred in that cycle. READY bits are credits in time, and both rules below are stated at the
pins, in logical values.

Fabric to tile (wreq, rreq, wdata, tx0, tx1). The fabric chooses a fixed delay D from 0 to 4
cycles. It may present a beat in cycle t only if the channel's READY was 1 in cycle t - D. The
tile accepts every beat so presented. It keeps READY at 1 only while the FIFO behind the channel
has at least R = 12 free entries, which covers every beat that earlier READY cycles can still
bring for any D up to 4. The plan derives R.

Tile to fabric (rdata, wresp, rx0, rx1). The tile presents a beat in cycle t only if the channel's
READY on `fabric_in` was 1 in cycle t - 4. The fabric must accept every beat presented, so it
keeps READY high only while it has room for the beats that the next four cycles can bring.

BRST_ACK and the irq bits are levels with no flow control.

Read requests and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read request asks for RREQ_LEN + 1 consecutive beats starting at beat address RREQ_ADDR. The
tile returns the beats on the rdata channel in request order and, within a request, in address
order. RD_RESP is the RRESP of that beat from the NoC, except on the last beat of a read that
was split into several bursts (*Worst response of a split read*). RD_LAST is 1 on the last beat
of each request. Addresses wrap at the top of the 4 GB space.

Write requests, write data and write responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write request covers WREQ_LEN + 1 beats from WREQ_ADDR. Its data is the next WREQ_LEN + 1 beats
of the wdata channel, in order, so data beats are paired with requests by count alone. Data may
be sent before, with or after its request. WD_STRB selects the bytes written. The tile returns one
write response per write request, in request order, with WR_RESP the worst BRESP of the bursts
that made up the request. Worst is the largest code: DECERR (3) over SLVERR (2) over EXOKAY (1)
over OKAY (0).

Requests on one address
~~~~~~~~~~~~~~~~~~~~~~~

Requests that are outstanding together have no order at the target, even on one address. A read
and a write, two writes or two reads of one address may reach the memory in either order,
because the tile spreads them over AXI IDs. Where order matters, the fabric must wait for the
earlier request's response (RD_LAST beat or write response) before it sends the later request.
Read data and write responses themselves always return in request order.

Streams
~~~~~~~

tx0 and tx1 carry AXI4-Stream beats from the fabric to `m_axis0` and `m_axis1`, and `s_axis0` and
`s_axis1` arrive at the fabric as rx0 and rx1. Every field (DATA, KEEP, LAST, USER) passes
unchanged, one fabric beat for one AXI4-Stream beat, in order. The tile does not merge, split or
check packets, except across a reset (below).

Status lane
~~~~~~~~~~~

STATUS[7:0] is driven on `lout[7:0]` in every cycle in which the fabric side is out of reset,
with the register's meaning.

AXI4 manager port
-----------------

========================= ===== ========== =================================================
Port                      Dir   Width      Meaning
========================= ===== ========== =================================================
m_axi_awvalid             out   1
m_axi_awready             in    1
m_axi_awid                out   4
m_axi_awaddr              out   [31:4]     beat address; AWADDR[3:0] is 0 at the NoC
m_axi_awlen               out   [3:0]      beats minus one; AWLEN[7:4] is 0 at the NoC
m_axi_awprot              out   3
m_axi_wvalid              out   1
m_axi_wready              in    1
m_axi_wdata               out   128
m_axi_wstrb               out   16
m_axi_wlast               out   1
m_axi_bvalid              in    1
m_axi_bready              out   1
m_axi_bid                 in    4
m_axi_bresp               in    2
m_axi_arvalid             out   1
m_axi_arready             in    1
m_axi_arid                out   4
m_axi_araddr              out   [31:4]     beat address
m_axi_arlen               out   [3:0]      beats minus one
m_axi_arprot              out   3
m_axi_rvalid              in    1
m_axi_rready              out   1
m_axi_rid                 in    4
m_axi_rdata               in    128
m_axi_rresp               in    2
m_axi_rlast               in    1
========================= ===== ========== =================================================

The port follows AXI4 with the signals that would be constant left off. At the NoC they take
these values: AxSIZE 4 (16 bytes), AxBURST INCR, AxLOCK 0, AxCACHE 0, AxQOS 0, AxADDR[3:0] 0 and
AxLEN[7:4] 0.

Bursts
~~~~~~

Each fabric request is split into bursts in address order. A burst has at most 16 beats and
never crosses a 4 KB boundary, so its length is the smallest of the beats left, 16, and the beats
to the next 4 KB boundary. AxPROT is the request's PROT.

IDs
~~~

No ID has more than 4 bursts outstanding in one direction, and at most 64 read bursts and 64
write bursts are outstanding. The ID is chosen when a burst is queued for issue, as the ID with
the fewest bursts in its direction that are queued or outstanding, the lowest such ID on a tie.
The tile counts a burst from that choice until up to 3 cycles after its RLAST beat or B response,
so the choice seen at the port can differ from a count taken at the handshakes. The fabric may
rely only on the bounds. A read burst is outstanding from its AR handshake to
its RLAST beat. A write burst is outstanding from its AW handshake to its B response. Read data
of different IDs may return in any order and interleaved beat by beat; within one ID it must
return in AR order, as AXI4 requires. B responses of different IDs may return in any order.

Write data
~~~~~~~~~~

W beats are sent in AW order. The first W beat of a burst is never sent before that burst's AW
handshake. WLAST is 1 on the last beat of each burst.

Ready and valid
~~~~~~~~~~~~~~~

RREADY and BREADY are 1 in every cycle in which the bus side is out of reset: the tile keeps room
for every beat and response of the bursts it has issued. The bus side leaves reset at the second
`bus_clk` edge after `bus_rst_n` rises, and RREADY and BREADY rise at the third edge, one cycle
after it. With `test_mode` at 1 the bus side follows `bus_rst_n` directly, and RREADY and BREADY
rise at the first `bus_clk` edge after `bus_rst_n` rises. AWVALID, WVALID and ARVALID are held,
with their payloads, until their handshakes. The tile takes AWREADY, WREADY and ARREADY with the
timing budget of a registered input, so the NoC endpoint may drive them from its own register.

Error responses
~~~~~~~~~~~~~~~

The tile does not retry. RRESP is passed per beat to RD_RESP, and the last beat of a split read
carries the worst RRESP of the read. BRESP of every burst is combined into the request's WR_RESP.
STATUS.RD_ERR and STATUS.WR_ERR record that an error was seen, and STATUS.RD_SPLIT_ERR that a
split read ended with one.

Throughput
~~~~~~~~~~

With `fabric_clk` at 500 MHz, the tile sustains one 128-bit read beat and one 128-bit write beat
per fabric cycle at the same time, when:

- the fabric presents requests and data as the credit rules allow, and keeps RD_READY and
  WRESP_READY at 1,
- the NoC accepts AR, AW and W at one per bus cycle and returns a beat per bus cycle,
- the read latency, from AR handshake to the first R beat of the burst, and the write latency,
  from the last W beat to its B response, are each at most the NoC latency limit in the table
  below.

Read data may return out of order across IDs within that latency. With single-beat reads at this
rate, up to 64 read bursts are outstanding.

The limit comes from the 64 read tags. At one beat per fabric cycle, 64 single-beat reads take
64 fabric cycles (128 ns), so each tag must be free again 128 ns after it was taken. The limit
leaves 12 bus cycles of that time to the tile's own part of a tag's life, in the request path up
to AR and from the R port to the tag's release, which is clocked by `bus_clk` and takes about 4
of them. The NoC may take the rest, floor(128 ns / T\ :sub:`bus`) - 12 bus cycles, with both
clocks at their nominal frequencies.

======= ========= ======================== ===================
Grade   `bus_clk` 128 ns in bus cycles       NoC latency limit
======= ========= ======================== ===================
850 MHz 1.176 ns  108                      96 bus cycles
1 GHz   1.000 ns  128                      116 bus cycles
======= ========= ======================== ===================

AXI4-Stream ports
-----------------

========================= ====== ======= =================================================
Port                      Dir    Width   Meaning
========================= ====== ======= =================================================
m_axis0_tvalid            out    1       stream from tx0 to the NoC
m_axis0_tready            in     1
m_axis0_tdata             out    64
m_axis0_tkeep             out    8
m_axis0_tlast             out    1
m_axis0_tuser             out    16
m_axis1_*                 out/in         the same for tx1
s_axis0_tvalid            in     1       stream from the NoC to rx0
s_axis0_tready            out    1
s_axis0_tdata             in     64
s_axis0_tkeep             in     8
s_axis0_tlast             in     1
s_axis0_tuser             in     16
s_axis1_*                 in/out         the same for rx1
========================= ====== ======= =================================================

`m_axis` TVALID is held with its payload until the handshake. `s_axis` TREADY comes from a
register and the tile keeps room for a beat in flight.

Interrupts
----------

============ ===== ======= ====================================================
Port         Dir   Width   Meaning
============ ===== ======= ====================================================
irq          out   32      level interrupts to the interrupt controller, bus_clk
============ ===== ======= ====================================================

irq[i] is lin[i] AND IRQ_ENABLE[i], taken in the fabric domain and synchronized to `bus_clk` by two
flops. A change at the pins reaches `irq` within 3 `fabric_clk` cycles plus 4 `bus_clk` cycles.
The same bound holds from the end of an IRQ_ENABLE write's data phase, and from the fabric side's
return from reset.
A pulse shorter than 2 `fabric_clk` cycles plus 2 `bus_clk` cycles may be missed. The interrupt
controller clears the source through the fabric design.

AHB-Lite slave
--------------

============= ===== ======= =============================================================
Port          Dir   Width   Meaning
============= ===== ======= =============================================================
ahb_hsel      in    1       HSEL
ahb_haddr     in    12      HADDR, byte address in the tile's 4 KB region
ahb_htrans    in    2       HTRANS; IDLE and BUSY are answered OKAY with no wait
ahb_hwrite    in    1       HWRITE
ahb_hsize     in    3       HSIZE; only 2 (word) is supported
ahb_hwdata    in    32      HWDATA
ahb_hready    in    1       HREADY of the bus, the end of the previous transfer
ahb_hreadyout out   1       HREADYOUT
ahb_hresp     out   1       HRESP, 1 for ERROR
ahb_hrdata    out   32      HRDATA
============= ===== ======= =============================================================

The clock is `fabric_clk`. HBURST, HPROT and HMASTLOCK are not used and are not ports. A transfer
is taken when HSEL, HREADY and HTRANS[1] are 1 at a clock edge.

Timing of a transfer:

- A write finishes with no wait state. It takes effect at the first `fabric_clk` edge after the
  end of its data phase. At that edge a clear of EDGE_EN starts the fabric-side reset, a set of
  EDGE_EN ends that cause, and a write of 1 to BUS_RESET clears it when BUS_LIVE is 1.
- A read finishes with no wait state, with HRDATA loaded at the end of its address phase.
- A read whose address phase is the data phase of a write answered OKAY (to any register) takes
  exactly one wait state and returns the value after that write. After a write answered with
  ERROR it takes none.
- Every read returns the value after every earlier write.
- ERROR is the two-cycle AHB-Lite response: HREADYOUT 0 with HRESP 1, then HREADYOUT 1 with
  HRESP 1. A transfer answered with ERROR changes nothing.

A transfer gets ERROR when HSIZE is not 2, when HADDR[1:0] is not 0, when the address is not in
the register map, or when it writes a MAP or INV register while CTRL.EDGE_EN, after every
earlier write, is 1.

The slave takes an address phase in the first cycle after `ahb_hresetn` rises.

Register map
~~~~~~~~~~~~

========= ============ ===== ========= ===================================================
Address   Name         Type  Reset     Fields
========= ============ ===== ========= ===================================================
0x000     ID           RO    52424954  identifies the tile ("RBIT")
0x004     CTRL         RW    0         bit 0 EDGE_EN, other bits read 0
0x008     STATUS       mix   see below sticky and live status
0x00C     IRQ_ENABLE   RW    0         one enable per interrupt
0x010     IRQ_RAW      RO    0         lin[31:0] as the edge sees it, before the enables.
                                       May read 0 or the pins while the fabric side is in reset.
0x100     MAP_IN0      RW    identity  MAP_IN fields of lanes 0 to 7
...       ...
0x118     MAP_IN6      RW    identity  lanes 48 to 55
0x140     MAP_OUT0     RW    identity  MAP_OUT fields of slots 0 to 7
...       ...
0x154     MAP_OUT5     RW    identity  slot 40 in bits 3:0; bits 31:4 read 0
0x200     INV_IN0      RW    0         INV_IN[31:0]
...       ...
0x234     INV_IN13     RW    0         INV_IN[447:416]
0x280     INV_OUT0     RW    0         INV_OUT[31:0]
...       ...
0x2A8     INV_OUT10    RW    0         INV_OUT[327:320] in bits 7:0; bits 31:8 read 0
========= ============ ===== ========= ===================================================

MAP registers hold eight 4-bit fields, lane k of a register in bits 4k+3 to 4k. With P = 8 a field
holds 0 to 7: bit 3 is not stored and reads 0. A write to an ID, STATUS live bit or IRQ_RAW is
ignored and answered OKAY. The identity values of MAP_IN0 to MAP_IN6 are 0x44443210,
0x44444444 (MAP_IN1 to MAP_IN5) and 0x76544444; of MAP_OUT0 to MAP_OUT5 they are 0x44443210,
0x44444444 (MAP_OUT1 to MAP_OUT3), 0x65444444 and 0x00000007.

The pin map and the inversion bits can change only while CTRL.EDGE_EN is 0, which holds the
fabric side in reset. To change the map, software clears EDGE_EN, writes the MAP and INV
registers, and sets EDGE_EN again.

STATUS
~~~~~~

===== ============ ============================================================================
Bit   Name         Meaning
===== ============ ============================================================================
0     BUS_RESET    sticky: set while the bus side is in reset; cleared by BRST_ACK or a write of 1
1     RD_ERR       sticky: a read beat with RD_RESP other than OKAY was sent to the fabric; write 1 to clear
2     WR_ERR       sticky: a write response other than OKAY was sent to the fabric; write 1 to clear
3     IRQ_ANY      live: some bit of lin[31:0] AND IRQ_ENABLE is 1
4     RD_BUSY      live: read bursts are outstanding on the AXI4 port
5     WR_BUSY      live: write bursts are outstanding on the AXI4 port
6     DRAIN        live: the bus side is completing transactions of an earlier fabric reset
7     BUS_LIVE     live: the bus side is out of reset and open to the fabric
8     RD_SPLIT_ERR sticky: a split read ended with a worst RRESP other than OKAY; write 1 to clear
31:9               reserved, read 0
===== ============ ============================================================================

RD_ERR, WR_ERR and RD_SPLIT_ERR are cleared by `ahb_hresetn`. Each of RD_ERR and WR_ERR is set up
to 2 `fabric_clk` cycles before its beat or response is on `fabric_out`, so a fabric-side reset in
those cycles can set it for a beat that never reaches the pins. Live bits from the bus side are
synchronized to `fabric_clk` and lag it by up to 3 fabric cycles. Each live bit is synchronized on
its own, so two bits that change in one bus cycle can change in different fabric cycles. A read
whose address phase starts 3 or more `fabric_clk` cycles after the end of an IRQ_ENABLE write's
data phase sees IRQ_ANY of the new enable, and an earlier one may see the old.

BUS_RESET is set in every cycle in which the bus side, as synchronized to `fabric_clk`, is in reset,
and `ahb_hresetn` does not clear it. It is cleared when BUS_LIVE is 1 and either BRST_ACK (logical
inbound bit 32) is 1 or software writes 1 to it. After power-up it is therefore 1 until the fabric
or software acknowledges the first bus reset. BRST_ACK is read in every cycle, whatever holds the
fabric side (`fabric_rst_n`, `ahb_hresetn`, EDGE_EN at 0, BUS_RESET or the stretch after them). It
goes through MAP_IN (the field of lane 4) and INV_IN as they stand, with the latency of every other
inbound bit, which is its own pin flop and then the lane select into a register. A MAP_IN or INV_IN
write that takes effect while BUS_RESET and BUS_LIVE are 1 therefore counts as an acknowledge if the
pin that it makes the tile read is at logical 1.

Resets alone
------------

No port accepts a transfer while the logic behind it is in reset. Every VALID and READY output of
the AXI4 and AXI4-Stream ports is 0 while `bus_rst_n` is low, and falls asynchronously when it
asserts. Every `fabric_out` pin outside the status lane shows logical 0 while the fabric side is
in reset.

Fabric side reset with the bus side live
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This covers `fabric_rst_n`, `ahb_hresetn` and a clear of EDGE_EN alike. The reset starts at the
edge that samples `fabric_rst_n` or `ahb_hresetn` low, and for a clear of EDGE_EN at the first
`fabric_clk` edge after the end of its data phase. A request that the logic sees after that edge
is dropped. One seen up to that edge is issued only if the bus side took it from its FIFO before it
saw the reset, and is otherwise lost with the FIFO's contents.

- Every FIFO between the sides is emptied. Requests, data and beats in them are lost, and the
  fabric receives no read beat or write response of a request sent before the reset.
- Every write burst whose AW is offered or done is completed on the AXI4 port. W beats that the
  bus side had already taken from the write-data FIFO when it saw the reset (at most the offered
  beat and one held behind it) are sent with their data, and the rest of the burst with WSTRB 0
  and WDATA 0. An AW that was not yet offered, and every later burst, is dropped.
- R beats and B responses of bursts issued before the reset are accepted and dropped.
- STATUS.DRAIN is 1 from the reset until every burst issued before it has completed. Until then
  no new AR or AW is issued, although the fabric may already fill the request FIFOs. Reads and
  writes drain together: no new AR is issued while an old write burst is outstanding, nor a new
  AW while an old read burst is outstanding. The time is
  bounded by the NoC's response latency.
- An `m_axis` beat that was offered keeps TVALID and its payload until its handshake, and a beat
  already held behind it is sent after it. If the last beat sent on that stream then had TLAST 0,
  the tile sends one null beat: TKEEP 0, TLAST 1, TDATA 0 and TUSER 0. After that the stream is
  idle until the fabric sends again.
- An AR that is offered keeps ARVALID until its handshake and is drained like the other old
  bursts. An AR that was not yet offered, and every later read burst of the old requests, is
  dropped.
- On `s_axis`, TREADY is 0 while the fabric side is in reset. If a packet was open on that port
  at the reset (a beat with TLAST 0 was the last taken), its remaining beats, up to and including
  its TLAST beat, are accepted after the fabric side returns and dropped. The fabric sees only
  whole packets.
- The interrupt lines fall to 0 within 2 `fabric_clk` cycles plus 4 `bus_clk` cycles after the
  fabric side enters reset.

Bus reset with the fabric side live
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Transactions in flight are abandoned. The NoC endpoint is reset by the same `bus_rst_n`.
- STATUS.BUS_RESET is set, which holds the fabric side in reset: all FIFOs are emptied, every
  READY and VALID on `fabric_out` is 0, and inbound beats are ignored. Requests that were not
  answered get no response.
- The status lane is driven during this reset: `lout[7:0]` shows STATUS with BUS_RESET = 1 while
  the rest of `fabric_out` is held at logical 0.
- The fabric design sends its last old beat, then raises BRST_ACK. The tile clears BUS_RESET when
  it sees BRST_ACK while BUS_LIVE is 1, and the fabric side then leaves reset. Beats that were
  already on their way before BRST_ACK are therefore never taken as new data.

The status lane, `lout[7:0]`, is the exception to the logical 0 on `fabric_out`. Its bits show 0
while `fabric_rst_n`, `ahb_hresetn` or a cleared EDGE_EN holds the fabric side and during the
16-cycle stretch after it, and STATUS in every other cycle.

AHB-Lite reset
~~~~~~~~~~~~~~

`ahb_hresetn` resets the slave and every register, clears EDGE_EN and so holds the fabric side in
reset until software sets EDGE_EN again. The pin map returns to the identity and the inversion
bits to 0.

Reset of both sides
~~~~~~~~~~~~~~~~~~~

When both resets overlap, the tile leaves reset with every FIFO empty, no burst outstanding,
BUS_RESET set and the map unchanged. The first transfer after the resets end is taken normally,
once BUS_RESET is cleared.

Worst response of a split read
------------------------------

A read request is *split* when the tile issues it as more than one burst (see *Bursts*). With
a = RREQ_ADDR mod 256, the position of the first beat in its 4 KB page, a read is split exactly
when RREQ_LEN + 1 > min(16, 256 - a). Every other read is one burst.

Read beats
~~~~~~~~~~

================================ ==============================================================
Beat on the rdata channel        RD_RESP
================================ ==============================================================
every beat of an unsplit read    the RRESP of that beat, as before
a split read, RD_LAST 0          the RRESP of that beat
a split read, RD_LAST 1          the worst RRESP over all beats of the read, its own included
================================ ==============================================================

RD_DATA and RD_LAST, the order of the beats and their timing at the pins do not change. Worst is
the largest code, as for WR_RESP: DECERR (3) over SLVERR (2) over EXOKAY (1) over OKAY (0). A
decode error ranks first because no target took the access at all. A slave error means that the
target was reached but failed. EXOKAY is a success, but the tile never issues an exclusive read
(AxLOCK is 0), so the NoC should not return it, and ranking it above OKAY keeps such a reply
visible. With the numeric order the fabric reads both response fields of the tile the same way.

The worst response covers one read. It starts from OKAY at the first beat of every read, so no
response of an earlier read reaches a later read's last beat, also when a reset cut the earlier
read short.

STATUS.RD_SPLIT_ERR
~~~~~~~~~~~~~~~~~~~

STATUS bit 8 is sticky. Every split read whose RD_LAST beat carries an RD_RESP other than OKAY
sets it, and software clears it by writing 1 to bit 8. A set and a clear in the same cycle leave
it set. The bit is not on the status lane, which carries STATUS[7:0] only. STATUS.RD_ERR is set
by such a read as well, because its RD_LAST beat carries that response. If software clears RD_ERR
after the erroring beat and before the RD_LAST beat, the RD_LAST beat sets it again.

The bus side notes the error when it writes the read's last beat into the read-data FIFO, which
can be well before the fabric takes the beat. Each such read therefore sets the bit at some time
in a window that opens at the R handshake of the beat that completes the read (the last of its
beats to arrive on the AXI4 port) and closes 6 `fabric_clk` cycles plus 8 `bus_clk` cycles after
its RD_LAST beat is on `fabric_out`. An AHB-Lite read whose address phase is after the window
returns 1, unless software cleared the bit after the window closed. One read may set the bit
twice within its window, so a clear inside a window may or may not be followed by a set. No
other event sets the bit.

Crossing to the fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event crosses from `bus_clk` to `fabric_clk` as a level held until it is acknowledged, the
scheme of the FIFO flush:

- The bus side raises a notice when the last beat of an erroring split read enters the
  read-data FIFO.
- An `rbit_sync` takes the notice to `fabric_clk`, and the AHB-Lite slave sets the bit on each
  rising edge of the synchronized notice.
- A second `rbit_sync` returns the synchronized notice to `bus_clk` as its echo. The notice falls
  when the echo is 1, and rises again only after the echo has fallen.
- An error that comes while a handshake is open is held, and all such errors raise one more
  notice after it. The fabric side may already have taken the open notice, so the held error
  can't join it.

A notice sets the bit within 3 `fabric_clk` cycles after the `bus_clk` edge that raised it. A
whole handshake takes at most 6 `fabric_clk` cycles plus 8 `bus_clk` cycles, so a held error
sets the bit at most 9 `fabric_clk` cycles plus 8 `bus_clk` cycles after it entered the FIFO.
The beat itself reaches `fabric_out` at least 5 `fabric_clk` cycles after it entered the FIFO,
which gives the window above.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Reset
     - Worst response and the read in flight
     - RD_SPLIT_ERR
   * - `bus_rst_n`
     - Cleared. The read is abandoned.
     - Kept. A notice that the fabric side has not yet taken is lost.
   * - fabric side reset (`fabric_rst_n`, EDGE_EN cleared, STATUS.BUS_RESET)
     - Cleared when the bus side sees the reset. The rest of the read is dropped.
     - Kept. A read whose RD_LAST beat was not yet on `fabric_out` when the fabric side entered
       reset may or may not set it.
   * - `ahb_hresetn`
     - As for a fabric side reset, since it clears EDGE_EN.
     - Cleared, and held at 0 while `ahb_hresetn` is low. A notice that rises meanwhile is lost.
       A read that was in flight may still set the bit after the reset, as for a fabric side
       reset.

After a `bus_rst_n`, a split read whose RD_LAST beat was on `fabric_out` less than 6
`fabric_clk` cycles plus 8 `bus_clk` cycles before `bus_rst_n` fell may leave the bit clear.
In each case the next read after the reset starts from OKAY, and its last beat carries only its
own responses.

Scan and test ports
-------------------

============ ===== ======= =============================================================
Port         Dir   Width   Meaning
============ ===== ======= =============================================================
scan_en      in    1       shift enable of all chains; also the clock gates' test enable
test_mode    in    1       1 in test: the reset ports drive the logic directly
scan_in      in    16      chain inputs; chains 0 to 7 on `bus_clk`, 8 to 15 on `fabric_clk`
scan_out     out   16      chain outputs
============ ===== ======= =============================================================

In functional use `scan_en` and `test_mode` are 0. Scan chains are stitched in the layout. The
RTL drives `scan_out` to 0.
