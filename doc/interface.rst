====================
Lintel-NXR interface
====================

Lintel-NXR is hardened in two levels: the ring top level ``nxr_ring`` and its
hop partition ``nxr_hop``, of which the top holds eight (``u_hop0`` at the west
end to ``u_hop7`` at the east end). This document gives what is seen at the
ports and registers of both levels. The design, the schedule word and the
reset lengths are given in the Lintel-NXR specification.


1. Conventions
==============

Widths are given in terms of LANES (``nxr_pkg::LANES``), the number of 64-bit
lanes per direction, and at LANES = 7. A lane bus is 64*LANES bits wide. Lane
i occupies bits 64*i+63 to 64*i, and valid bit i qualifies lane i. Lane data
is meaningful only while its valid bit is 1. An output lane whose valid bit
is 0 holds its previous data.

Edges are rising edges of the clock of the port. A value sampled at edge e is
the value set up before e. An output given for the cycle after edge e holds
from e to e+1. The symbols below are used throughout.

========  ==========================================================  ==========
Symbol    Meaning                                                     LANES = 7
========  ==========================================================  ==========
L         LANES                                                       7
F         select field width, ceil(log2(2L+1)) bits                   4
N         step length, STEP.LAST + 1 (1 to 256 slots)
t0        ring_clk edge at which ``nxr_ring`` samples ``step_sync``
          as 1 and starts a step
e0        ring_clk edge at which a hop samples ``slot_start`` = 1
========  ==========================================================  ==========


2. Ring top level
=================

2.1 Ports
---------

The top level has the ports below. Cluster K (K = 0 to 7) is served by hop K,
and its ports are wired straight to that hop's inject and drop ports.

=========================  ====  =========  =========  ============================================
Port                       Dir   Width      Clock      Meaning
=========================  ====  =========  =========  ============================================
``ring_clk``               in    1                     Ring clock, 0.9375 ns, at the southeast corner
``ring_rst_n``             in    1          async      Ring reset, active low
``step_sync``              in    1          ring_clk   Step start pulse shared by the chip's rings
                                                       and clusters
``fab_clk``                in    1                     Fabric clock, 2.5 ns (AHB HCLK)
``fab_rst_n``              in    1          fab_clk    AHB HRESETn, active low, asserted and
                                                       released synchronously
``ahb_hsel``               in    1          fab_clk    Slave select
``ahb_haddr``              in    32         fab_clk    Address, bits 15:0 decoded
``ahb_htrans``             in    2          fab_clk    Transfer type
``ahb_hwrite``             in    1          fab_clk    1 for a write
``ahb_hsize``              in    3          fab_clk    Transfer size, only 2 (32 bits) is taken
``ahb_hburst``             in    3          fab_clk    Ignored
``ahb_hprot``              in    4          fab_clk    Ignored
``ahb_hmastlock``          in    1          fab_clk    Ignored
``ahb_hwdata``             in    32         fab_clk    Write data
``ahb_hready``             in    1          fab_clk    Transfer done on the bus
``ahb_hreadyout``          out   1          fab_clk    0 inserts a wait state
``ahb_hresp``              out   1          fab_clk    0 OKAY, 1 ERROR
``ahb_hrdata``             out   32         fab_clk    Read data
``tap_tck``                in    1                     TAP clock, 10 ns
``tap_tms``                in    1          tap_tck    Test mode select
``tap_tdi``                in    1          tap_tck    Test data in
``tap_tdo``                out   1          tap_tck    Test data out, changes on the falling edge
``tap_trst_n``             in    1          async      TAP reset, active low
``scan_en``                in    1                     1 in scan shift, 0 in functional mode
``test_mode``              in    1                     1 in scan shift, 0 in functional mode
``scan_in``                in    12                    Scan chain inputs
``scan_out``               out   12                    Scan chain outputs
``clusterK_inject_data``   in    64L (448)  ring_clk   Inject lanes of cluster K
``clusterK_inject_valid``  in    L (7)      ring_clk   Inject lane valid bits
``clusterK_drop_data``     out   64L (448)  ring_clk   Drop lanes of cluster K
``clusterK_drop_valid``    out   L (7)      ring_clk   Drop lane valid bits
=========================  ====  =========  =========  ============================================

The port budgets are set against the mean clock arrival at the port
registers, as given in the table.

============================================  ====================================
Ports                                         Input and output delay
============================================  ====================================
``clusterK_*``, ``step_sync``                 0.42 ns of ring_clk
``ahb_*``, ``fab_rst_n``                      1.25 ns of fab_clk
============================================  ====================================

The twelve scan chains never mix clocks. Their contents are listed below.

=======  ========  ==========================================================
Chain    Clock     Contents
=======  ========  ==========================================================
0 to 7   ring_clk  Hop chain c of ``u_hop0`` to ``u_hop7`` in series (west
                   to east), chain c entering ``u_hop0`` at ``scan_in[c]``
8, 9     ring_clk  Ring-domain registers of the top
10       fab_clk   Fabric-domain registers
11       tap_tck   TAP registers that are scan flops
=======  ========  ==========================================================

2.2 Cluster timing
------------------

Every cluster sees the same timing, counted from t0. For slot s of step m
(s = 0 to N-1, m = 0, 1, 2 and so on) the cluster ports carry the frames as
follows.

=======================================================  ==========================
Event at cluster K                                       Edge
=======================================================  ==========================
Inject of slot s is captured from ``clusterK_inject_*``  t0 + 13 + m*N + s
Drop of slot s is driven on ``clusterK_drop_*``          from t0 + 14 + m*N + s
                                                         to t0 + 15 + m*N + s
Cluster samples the drop of slot s                       t0 + 15 + m*N + s
=======================================================  ==========================

A cluster therefore drives the inject of slot s in the cycle that ends at edge
t0 + 13 + m*N + s. The last slot of a step is followed directly by slot 0 of
the next step until the ring stops, so a cluster counts slots from the pulse
that started the ring, with the same step length. Before slot 0 of step 0 and
after the last slot executed, every drop valid bit is 0 and inject is ignored.

2.3 Ring transit
----------------

A frame captured by a hop's input registers at edge x reaches the next stage
at the edge given below.

===============================================  ==================================  =======
From                                             To                                  Edge
===============================================  ==================================  =======
hop K input registers, eastbound                 hop K+1 ``east_in`` registers       x + 2
hop K input registers, westbound                 hop K-1 ``west_in`` registers       x + 2
hop 7 ``east_in`` registers                      hop 7 ``west_in`` registers         x + 4
hop 0 ``west_in`` registers                      hop 0 ``east_in`` registers         x + 4
hop K input registers                            cluster K, sampling the drop        x + 2
===============================================  ==================================  =======

A frame is acted on at each hop in the slot in which that hop captures it, so
a frame in slot s at one hop is in slot s+2 at the next hop and in slot s+4
after a turnaround. Slot numbers count modulo N, so a frame sent late in a
step arrives in the next step. A frame continues only on the lanes whose
fields select it at the receiving hop, and a frame that no field selects is
not carried further. A full loop of both directions takes 36 ring_clk cycles.

Because every hop output is idle before the first slot, an incoming lane
carries no frame until frames sent in the same run arrive (two slots from a
neighbouring hop, four through a turnaround).

2.4 Stop
--------

After STOP is accepted while the ring runs, the ring completes whole steps.
The last slot executed is slot N-1, at every hop in the same cycle. If it
belongs to step m, the last drop is sampled by the clusters at edge
t0 + 14 + (m+1)*N, and every later cycle has every drop valid bit at 0. The
ring domain takes STOP at a ring_clk edge between the address phase of the
CTRL write and its OKAY, and every hop samples ``slot_run`` 0 nine ring_clk
cycles later. The ring stops after the first step m whose edge e0 + (m+1)*N
comes at or after the edge at which the hops sample ``slot_run`` 0. Frames
still in flight at that point are discarded. STATUS reads IDLE only after
every hop has stopped and the control pipeline has drained.


3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` (NONSEQ or SEQ) call for a transfer. Bursts are taken beat by
beat. ``ahb_haddr[31:16]`` is not decoded, because the system decodes
``ahb_hsel``. Only 32-bit aligned transfers are taken (``ahb_hsize`` = 2 and
``ahb_haddr[1:0]`` = 0).

Registers on the fabric side answer with no wait state. Registers on the ring
side answer after at least one wait state, because the request crosses into
the ring domain through one request and acknowledge handshake. While RING_READY
is 1 and the clocks run at their periods, a ring-side access ends within 64
ring_clk cycles plus 8 fab_clk cycles of its address phase, or within twice
that when it first waits for a request from before a fabric reset.

ERROR is the standard two-cycle response (``ahb_hreadyout`` 0 with
``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with ``ahb_hresp`` 1). It may be
preceded by wait states with ``ahb_hresp`` 0. ``ahb_hrdata`` is meaningful
only in the last cycle of a read answered OKAY. A transfer answered with ERROR
changes nothing, except where section 3.5 says otherwise.

3.2 Register map
----------------

The registers are listed below with their byte addresses (``ahb_haddr[15:0]``)
and their values after the reset of their own domain.

===============  ==========  ======  ==========================  ===============
Address          Name        Side    Access                      Reset value
===============  ==========  ======  ==========================  ===============
0x0000           ID          fabric  read only                   constant
0x0004           FSTATUS     fabric  read only                   follows the ring
0x0010           CTRL        ring    write only
0x0014           STEP        ring    read, write in IDLE only    0x0000_00FF
0x0018           STATUS      ring    read only                   0x0000_0000
0x001C           BIST_FAIL   ring    read only                   0x0000_0000
0x8000-0xFFFF    window      ring    read and write, IDLE only   not reset
===============  ==========  ======  ==========================  ===============

Every other address answers with ERROR. Writes to a read-only register and
reads of CTRL answer with ERROR. The bits of each register are as follows.
Bits not listed read as 0 and are ignored on writes.

===========  =======  ==========  =========================================================
Register     Bits     Field       Meaning
===========  =======  ==========  =========================================================
ID           31:0     ID          0x4E58_5200 + LANES (0x4E58_5207 at LANES = 7)
FSTATUS      0        RING_READY  The ring can take a request (ring ready as synchronized
                                  into the fabric domain, within 3 fab_clk cycles)
CTRL         0        ARM         Arm the ring, which starts at the next ``step_sync``
CTRL         1        STOP        Stop the ring at the end of a step
CTRL         2        BIST        Start the memory BIST
STEP         7:0      LAST        Last slot of the step, N-1
STATUS       1:0      STATE       Owner state: 0 IDLE, 1 LOAD, 2 BIST, 3 RUN
STATUS       2        RUNNING     The sequencer's copy of the slot counter is advancing
STATUS       3        BIST_DONE   A BIST has ended since the ring reset
STATUS       4        BIST_PASS   The last BIST that ended found no fault
BIST_FAIL    15:0     FAIL        Fail flags of the last BIST that ended: bit 2K hop K
                                  east SRAM, bit 2K+1 hop K west SRAM
===========  =======  ==========  =========================================================

A write to CTRL must set exactly one of bits 2:0. A write with none or more
than one of them set answers with ERROR. STATE never reads LOAD on AHB,
because the slave serves one transfer at a time and a read of STATUS is not a
window access. RUNNING is 0 while the ring is armed and waiting for
``step_sync``. It follows the sequencer's copy of the slot counter, which
starts at edge t0 + 3 and runs 8 ring_clk cycles ahead of the hops' counters.
RUNNING therefore falls 8 cycles before the hops stop, and STATE stays RUN
until the pipeline has drained.

3.3 Schedule window
-------------------

The window maps every schedule word of the 16 SRAMs. Each 64-bit word is read
and written as two 32-bit halves, addressed as follows.

=============  ======  ======================================================
haddr bits     Field   Meaning
=============  ======  ======================================================
15             select  1 for the window
14:12          hop     Hop 0 (west end) to hop 7 (east end)
11             dir     0 east word, 1 west word
10:3           word    Word address, equal to the slot number
2              half    0 word bits 31:0, 1 word bits 63:32
1:0            align   0
=============  ======  ======================================================

For example, the upper half of the west word of slot 17 at hop 3 is at
0xB88C. A read returns the addressed half. A write changes only the addressed
half: the ring side reads the word, merges the new half and writes the word
back, all within one request. Writing both halves takes two writes, and
between them the word holds one new half. The field layout of a word is given
in the Lintel-NXR specification, section 4.

3.4 Responses
-------------

Each transfer gets one of the responses below. The owner state of the ring is
given in section 5.

===========================  ============================================================
Response                     Transfer
===========================  ============================================================
OKAY, no wait state          ``ahb_htrans`` IDLE or BUSY, or ``ahb_hsel`` 0
OKAY, no wait state          Read of ID or FSTATUS
ERROR, nothing changes       ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
                             (narrow or unaligned, read or write)
ERROR, nothing changes       Unmapped address, write to a read-only register, read of
                             CTRL, or CTRL write without exactly one of bits 2:0
ERROR, no request is made    Ring-side access while FSTATUS.RING_READY is 0
ERROR after wait states      Ring-side access refused in the owner state (at least one
                             wait state)
OKAY after wait states       Ring-side access done (at least one wait state)
ERROR after wait states      RING_READY falls while a ring-side access waits (section 3.5)
===========================  ============================================================

3.5 Ring reset during an access
-------------------------------

An access that is waiting when the fabric domain sees RING_READY fall is
abandoned and answered with ERROR. It may or may not have been done in the
ring domain. A write answered this way was done whole or not at all, and no
other word or register changed. A write answered OKAY has been done, even if a
ring reset follows at once. A ring reset never writes a schedule word, except
that it cancels a running BIST (section 5.2).


4. Test access port
===================

4.1 Instructions and registers
------------------------------

The TAP controller, the instruction register and the BYPASS and IDCODE
instructions follow IEEE 1149.1. There is no boundary-scan register, so
EXTEST, SAMPLE and PRELOAD are not provided and their codes select the bypass
register. The instruction register is 4 bits wide, captures 0001 and is
shifted least significant bit first, as is every data register. The
instructions are listed below.

===========  ===========  =====  =====================================================
Instruction  Code         Bits   Data register
===========  ===========  =====  =====================================================
BYPASS       1111         1      Bypass, captures 0
IDCODE       0001         32     Identification, selected after reset
BIST         1000         21     BIST request and results
other codes               1      Bypass
===========  ===========  =====  =====================================================

The IDCODE register captures 0x04E5_8001, made of the fields below.

=======  ============  =======
Bits     Field         Value
=======  ============  =======
31:28    version       0
27:12    part number   0x4E58
11:1     manufacturer  0
0        fixed         1
=======  ============  =======

The BIST data register holds the fields below. Capture-DR loads every field,
and Update-DR uses bit 0 only.

=======  ===========  ================================================================
Bits     Field        Meaning
=======  ===========  ================================================================
0        REQUEST      BIST request level. Capture loads the current level, and
                      Update-DR sets it.
1        RING_READY   Ring ready as synchronized into the TCK domain
2        DONE         A BIST has ended since the TAP copy was last cleared
3        PASS         The last BIST that ended found no fault
4        REFUSED      The last 0-to-1 change of REQUEST was refused
20:5     FAIL         Fail flags of the last BIST that ended, laid out as BIST_FAIL
=======  ===========  ================================================================

4.2 BIST request
----------------

REQUEST is a level. A BIST starts when the ring domain sees REQUEST change
from 0 to 1 while the owner state is IDLE and the ring is ready. A 0-to-1
change seen in any other owner state is refused and sets REFUSED. A change
made while the ring is not ready, or a REQUEST that is still 1 when a ring
reset ends, starts nothing and is not refused. To start a BIST after that,
REQUEST is written 0 and then 1. Once started, a BIST runs to its end whatever
REQUEST does afterwards.

REFUSED stays 1 until REQUEST is written 0. REQUEST, REFUSED and the TAP copy
of the results (DONE, PASS, FAIL) are 0 after ``tap_trst_n`` and whenever the
TAP controller is in Test-Logic-Reset.

The TAP copy is loaded from the ring domain after each BIST end and is never
a mix of two results. Once the count of section 4.3 has passed, it holds the
result of the last BIST that ended, whether TCK ran or stopped in between and
however many BISTs ended meanwhile. A ring reset clears the results that AHB
reads (section 3.2) and leaves the TAP copy as it is. A BIST whose end is
followed by fewer than 5 rising TCK edges before ``ring_rst_n`` falls may or
may not reach the TAP copy, which then holds either its result or the one
before it.

4.3 TAP timing
--------------

A change in the ring domain (RING_READY, the end of a BIST) is seen by every
Capture-DR at least 5 rising TCK edges later, counted up to the rising edge
that leaves Capture-DR. A refusal is seen by every Capture-DR at least 6 TCK
cycles after the Update-DR that wrote the 1, counted from the rising edge that
enters Update-DR. TDO is updated at every falling TCK edge. In Shift-IR and
Shift-DR it shows bit 0 of the selected register, and otherwise it is 0. TCK
may be stopped at 0 or at 1 in any state.


5. Owner states and requests
============================

5.1 Requests in each state
--------------------------

The ring domain serves one owner at a time in one of four states: IDLE, LOAD
(a window access in progress), BIST (the March test running) and RUN (armed
and waiting for ``step_sync``, or running). The table gives the outcome of
each request in each state.

==================================  ===============  =============  ========  ========================
Request                             IDLE             LOAD           BIST      RUN
==================================  ===============  =============  ========  ========================
AHB window read or write            done, OKAY       cannot happen  ERROR     ERROR
AHB CTRL.ARM                        to RUN, OKAY     cannot happen  ERROR     ERROR
AHB CTRL.STOP                       no effect, OKAY  cannot happen  ERROR     OKAY, stop (below)
AHB CTRL.BIST                       to BIST, OKAY    cannot happen  ERROR     ERROR
AHB STEP write                      done, OKAY       cannot happen  ERROR     ERROR
AHB STEP, STATUS or BIST_FAIL read  OKAY             cannot happen  OKAY      OKAY
TAP REQUEST 0 to 1                  to BIST          refused        refused   refused
``step_sync``                       ignored          ignored        ignored   starts the step if
                                                                              waiting, else ignored
==================================  ===============  =============  ========  ========================

STOP in RUN returns to IDLE at once if the ring is still waiting for
``step_sync``. If the ring runs, it stops at the end of a step (section 2.4)
and the state becomes IDLE once every hop has stopped. A STOP while the ring
is already stopping answers OKAY and changes nothing. AHB requests never meet
one another, because the slave serves one transfer at a time.

5.2 Requests that meet
----------------------

Where two requests meet on one state, register or memory, the outcome is as
follows.

=================================  ==================================================================
Case                               Outcome
=================================  ==================================================================
AHB and TAP requests in IDLE       If an AHB window access, ARM, BIST start or STEP write and a
                                   TAP REQUEST 0-to-1 change reach the ring domain in the same ring
                                   cycle, the AHB request wins and the TAP request is refused.
                                   Otherwise they are served in the order in which the ring domain
                                   sees them, and a request that finds the state taken is refused.
AHB reads and TAP requests         A read of STEP, STATUS, BIST_FAIL or FSTATUS and a TAP request
                                   or capture are independent, and their order is free.
AHB and TAP on the BIST results    A read of BIST_DONE, BIST_PASS or BIST_FAIL and a capture of
                                   DONE, PASS or FAIL both read the same results without changing
                                   them. The TAP copy lags by the crossing (section 4.3), and keeps
                                   the results that a ring reset clears for AHB (section 4.2).
ARM and ``step_sync``              Once ARM is answered OKAY, the next ``step_sync`` starts the step.
                                   A ``step_sync`` sampled before that may or may not start it, and
                                   nothing tells the clusters which pulse started the ring, so the
                                   system gives no ``step_sync`` from the address phase of the ARM
                                   write until its OKAY.
``step_sync`` while running        Ignored. Slots go on as counted from the starting pulse.
STOP and ``step_sync``             While waiting, their order is free. Either no step runs, or the
                                   ring runs whole steps and stops as in section 2.4.
Two halves of one word             Each 32-bit write changes only its own half (read-modify-write
                                   in one request).
Narrow or unaligned write          ERROR, and no half changes.
Window write and ring reset        As in section 3.5.
Ring reset during BIST             The BIST is cancelled, the state is IDLE and the results are
                                   cleared. The schedule words are undefined and must be loaded
                                   again.
BIST and loaded schedules          Every schedule word is 0 when a BIST ends.
=================================  ==================================================================


6. Resets at the ports
======================

Each reset acts on its own domain and leaves the other domains working. No
port takes a transfer while the logic behind it is in reset. The minimum
length of each reset is given in the Lintel-NXR specification, section 6. The
table gives what is seen during each reset and in the first cycle after it.

==============  ===========================================  ===============================================
Reset           During the reset                             First cycle after
==============  ===========================================  ===============================================
``ring_rst_n``  Every drop valid bit is 0 from at most 16     RING_READY rises at the 36th or 37th ring_clk
                ring_clk cycles after ``ring_rst_n`` falls.   edge after ``ring_rst_n`` rises, once the reset
                Inject and ``step_sync`` are ignored.         has reached every hop and the readback path. A
                RING_READY falls within 6 ring_clk cycles.    ring-side access whose address phase is sampled
                Ring-side AHB accesses answer with ERROR      in the first fab_clk cycle in which
                once FSTATUS.RING_READY reads 0. ID and       FSTATUS.RING_READY reads 1 is taken and done.
                FSTATUS answer as usual. The TAP works and    Ring-side registers hold their reset values, the
                captures RING_READY 0.                        state is IDLE and the schedule words are
                                                              unchanged. A TAP REQUEST that is 1 starts
                                                              nothing until written 0 and then 1.
``fab_rst_n``   ``ahb_hreadyout`` 1, ``ahb_hresp`` 0,         The transfer whose address phase is in the first
                ``ahb_hrdata`` 0, no transfer is taken. The   cycle with ``fab_rst_n`` high is taken. A
                ring, a running BIST and the TAP go on. A     ring-side access waits until the ring domain has
                ring-side access in flight may or may not     finished any request from before the reset, then
                be done (a write whole or not at all).        is done and answered with its own result.
``tap_trst_n``  Controller in Test-Logic-Reset, IDCODE        The first rising TCK edge at least 5 ns after
                selected, REQUEST 0, TDO 0. The ring, a       ``tap_trst_n`` rises is acted on, so an
                running BIST and AHB go on.                   instruction shift can start on that edge.
==============  ===========================================  ===============================================


7. Hop partition
================

7.1 Ports
---------

Every port of the hop is on ``ring_clk`` and registered at the hop boundary.
The hop's ports are listed below.

==================  ====  =========  ===========================================================
Port                Dir   Width      Meaning
==================  ====  =========  ===========================================================
``ring_clk``        in    1          Ring clock
``ring_rst_n``      in    1          Synchronous reset, active low, from the top's control
                                     pipeline
``scan_en``         in    1          Scan enable, SE of every clock gate
``scan_in``         in    8          Scan chain inputs
``scan_out``        out   8          Scan chain outputs
``east_in_data``    in    64L (448)  Eastbound frame from the west neighbour (west edge)
``east_in_valid``   in    L (7)
``east_out_data``   out   64L (448)  Eastbound frame to the east neighbour (east edge)
``east_out_valid``  out   L (7)
``west_in_data``    in    64L (448)  Westbound frame from the east neighbour (east edge)
``west_in_valid``   in    L (7)
``west_out_data``   out   64L (448)  Westbound frame to the west neighbour (west edge)
``west_out_valid``  out   L (7)
``inject_data``     in    64L (448)  Cluster inject lanes (north edge)
``inject_valid``    in    L (7)
``drop_data``       out   64L (448)  Cluster drop lanes (north edge)
``drop_valid``      out   L (7)
``slot_start``      in    1          One-cycle pulse that starts a step at slot 0 (with
                                     ``slot_run`` 1)
``slot_run``        in    1          1 while the ring runs, 0 to stop at the end of a step
``step_last``       in    8          Last slot of the step, N-1, constant while running
``mem_select``      in    1          Memory access addresses this hop
``mem_dir``         in    1          0 east SRAM, 1 west SRAM
``mem_addr``        in    8          Word address
``mem_write``       in    1          Write ``mem_wdata`` to the word
``mem_read``        in    1          Read the word
``mem_wdata``       in    64         Write data, and the expected data of a BIST read
``mem_rdata``       out   64         Read data, 0 outside its data cycle
``bist_mode``       in    1          BIST access to both SRAMs, ``mem_dir`` ignored, reads
                                     compared
``bist_clear``      in    1          Clears both fail flags
``bist_fail``       out   2          Sticky fail flags: bit 0 east SRAM, bit 1 west SRAM
==================  ====  =========  ===========================================================

The slot control, memory access, BIST and reset ports on the south edge are
written by the top's control pipeline with the same latency at every hop. The
input and output delays of every hop port, set against the mean clock arrival
at the port registers, are derived in the Lintel-NXR specification, section
9.5.

7.2 Slot timing
---------------

A step starts when the hop samples ``slot_start`` = 1 and ``slot_run`` = 1 at
the same edge e0. The table gives the events for slot 0, and slot s of step m
follows at e0 + m*N + s.

=======  =============================================================================
Edge     Event
=======  =============================================================================
e0       ``slot_start``, ``slot_run`` and ``step_last`` are captured
e0+1     The slot counter holds 0 and presents it to both SRAMs
e0+2     Both SRAMs read the words of slot 0
e0+3     The select registers hold the selects of slot 0, and the input registers
         (``east_in``, ``west_in``, inject) capture the frame of slot 0
e0+4     The output registers (``east_out``, ``west_out``, drop) capture the lanes
         selected for slot 0, which are on the output ports for one cycle
=======  =============================================================================

The counter advances at every edge and wraps from N-1 to 0. The frame of slot
s of step m is captured from the input ports at edge e0 + 3 + m*N + s, and
its results are on the output ports in the cycle after edge e0 + 4 + m*N + s.
The latency from input port to output port is exactly 2 edges. Each outgoing
lane and drop lane takes the source that its field in the slot's word selects,
as given in the Lintel-NXR specification, section 4. An output lane whose
source is invalid or whose field is idle has valid 0.

The hop stops at the end of step m if ``slot_run`` is sampled 0 at edge
e0 + (m+1)*N, the edge at which the counter takes N-1. Slot N-1 of step m is
then the last slot executed, and from edge e0 + 4 + (m+1)*N on every valid
output is 0. While the hop is stopped, every select is idle, every output
valid is 0 and inject is ignored. A ``slot_start`` sampled while the counter
runs restarts the step, and the counter holds 0 at the next edge. A
``slot_start`` sampled with ``slot_run`` 0 is ignored.

7.3 Memory access timing
------------------------

A memory command is sampled at edge a. It is carried out only if the slot
counter holds no slot in the cycle after a, and otherwise it is ignored. The
table gives the events of a command that is carried out.

=======  =============================================================================
Edge     Event
=======  =============================================================================
a        ``mem_select`` = 1 with ``mem_write`` or ``mem_read``, and ``bist_mode``,
         ``bist_clear``, ``mem_dir``, ``mem_addr``, ``mem_wdata`` are captured
a+1      The SRAM selected by ``mem_dir`` (both SRAMs in BIST mode) reads or writes
         the word. A write stores ``mem_wdata``.
a+2      A read captures the word in the ``mem_rdata`` register, which shows it
         from a+2 to a+3. A BIST read compares each SRAM's word with the
         ``mem_wdata`` given with the command, and a mismatch sets that SRAM's
         fail flag, visible after a+2.
=======  =============================================================================

``mem_rdata`` is 0 in every other cycle, and also for BIST reads, so the top
gathers the eight hops with an OR. ``bist_clear`` sampled at edge a clears both
fail flags at a+1 whatever ``mem_select`` is, and a clear wins over a mismatch
at the same edge.
``mem_read`` and ``mem_write`` together are undefined, and the top never gives
them. A command with ``mem_select`` 0 is ignored.

7.4 Reset
---------

``ring_rst_n`` is registered at the hop boundary like every other input. If it
is sampled 0 at edges r to r+n-1 and 1 at edge r+n, the hop is in reset from
edge r+1 to edge r+n. During that time the counter holds no slot, the select
registers are idle, every valid output and ``bist_fail`` are 0, the memory
command registers are cleared and ``mem_rdata`` is 0. Inputs sampled at edges
r+1 to r+n are ignored. Of the inputs sampled at edge r, only a memory write
still takes effect. Data registers and the SRAM contents are not reset.
