Mirabilite real-time simulator: interface
=========================================

The device is seen from outside at its pins and through the UDP register bus.
This note collects what a host, a card or a testbench can observe and gives
the outcome wherever two requests can meet on one address or resource. Each
format is defined once, in the chapter named in the tables, and is not
repeated here.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Defined in
   * - RGMII and PHY management
     - 15
     - host link chapter, "MAC and frames" and "PHY management and supervision"
   * - SDRAM
     - 39
     - SDRAM chapter, "Controller" and "Interface timing budget"
   * - Output links (two) and input link
     - 18
     - links chapter, "Frame", "Output link" and "Input link"
   * - Output card heartbeats
     - 2
     - links chapter, "Input link"
   * - Isolated lines
     - 64
     - solver chapter, "Digital lines"
   * - Oscillator and PPS
     - 2
     - clocks chapter and solver chapter, "PPS discipline"

Every pin with its ball, bank and I/O standard is listed in the pin and bank
plan.

Host protocol
-------------

The host reaches the device over UDP on two ports, one for the register bus
and one for bulk transfers. The packet layouts, the operation codes, the
status codes, the two sessions (solver and SDRAM domains) and the sequence
and replay rules are in the host link chapter. The rules were model-checked
before the RTL was written and are summarized here because a host must follow
them.

* A request executes only if its number is one above the last executed
  number of its session. A repeat of the last number gets the stored reply
  again without a second bus access. Any other number is dropped with a reply
  that gives the expected number.
* After an Ethernet-domain reset only a session open is accepted. The replay
  state sits in the domain that executes the writes, so the last executed
  number survives an Ethernet-domain reset. Every open carries a fresh
  opening number, and the host uses only the reply that echoes it.
* A bulk transfer is opened by a sequenced request with a transfer number.
  A bulk packet writes only if it carries the open transfer number, and
  packets of other transfers are dropped without a reply.

Register map
------------

The register bus addresses 32-bit words. The upper four bits of the 16-bit
word address select a block.

.. list-table::
   :header-rows: 1

   * - Block
     - Unit
     - Domain
     - Registers defined in
   * - 0x0
     - identification, scheduler, PPS discipline, supervisor
     - solver
     - solver chapter, "Registers"
   * - 0x1
     - breaker logic and digital I/O
     - solver
     - solver chapter, "Registers"
   * - 0x2
     - unused, reads 0
     - solver
     -
   * - 0x3
     - injection assembler
     - solver
     - solver chapter, "Registers"
   * - 0x4 to 0x7
     - machine engines
     - solver
     - engine chapter, "Register map"
   * - 0x8, 0x9
     - output stages 0 and 1
     - solver
     - analog I/O chapter, "Registers"
   * - 0xA
     - input demodulator
     - solver
     - analog I/O chapter, "Registers"
   * - 0xB
     - capture
     - solver
     - SDRAM chapter, "Capture"
   * - 0xC
     - SDRAM controller and bulk port
     - SDRAM
     - SDRAM chapter, "Registers"
   * - 0xD, 0xE
     - unused, read 0
     - solver
     -
   * - 0xF
     - reset control
     - solver
     - below

A request to an unused block is acknowledged at once and reads 0.

.. list-table:: Block 0xF, reset control
   :header-rows: 1

   * - Word
     - Bits
     - Access
     - Function
   * - 0x000
     - 5:0
     - write 1 to start, read busy
     - timed reset request of one domain each: bit 0 solver, 1 SDRAM,
       2 output links (``sclk_tx``), 3 Ethernet transmit, 4 Ethernet receive,
       5 input link

A request bit holds its domain in reset for 256 solver cycles (3.4 us),
starting 8 cycles after the write is acknowledged, so the reply leaves the
device before an Ethernet or solver reset begins. The block itself is reset
only by power-up and PLL_SYS lock. The effect of each domain's reset is given
in the clocks chapter, "Effect of one domain's reset".

Case start
----------

The host starts a case with the requests below, in this order, and never
restarts it. Requests to other blocks (capture, output stages, ``DOUT``) may
come between them. The image holds the case in a wait from ``START`` until the
tick that flips the initial state in. That tick is case step 0, the model's
step 0, and only from it are the engines armed and the steps counted. The
rules are in the solver chapter, "Breaker model", "Case start", and a load
that the SDRAM side refuses is in the SDRAM chapter, "Matrix loader".

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 36

   * - Order
     - Host request
     - Waits for
     - Image
   * - 1
     - open on each session (0x0000 and 0xC000), then reads of 0xC000
     - 0xC000 bit 0 (``init_done``) set
     - SDRAM initialized, bulk port ready
   * - 2
     - with no case running, the library by bulk writes, then 0xC001 bit 0
       (library valid)
     - every bulk reply ok
     - 0xC000 bit 1 set, loads are served
   * - 3
     - the compiled case's register list, the engines' ``CONTROL`` words
       with ``RUN`` among them, while ``CONTROL`` (0x0002) bit 0 is clear
     - every write reply ok
     - tables written, no tick and no step
   * - 4
     - ``CASE_CONTROL`` (0x1007) bit 0, ``START``
     - reply ok
     - breakers in their initial state, event table rewound, tails ended,
       ``CASE`` bit 1 set, outputs safe, library writes refused from here
   * - 5
     - ``CONTROL`` (0x0002) bit 0 ``RUN``, with bit 1 ``PPS_ENABLE`` as
       needed
     - reply ok
     - ticks from the next cycle, the initial state asked for at the first
       decision and loading for about 16 steps, ``STEP_NUMBER`` 0,
       ``STATUS`` bit 3 set, engines idle, no overrun counted
   * - 6
     - reads of ``FAULT_NOW`` (0x0010), then ``REARM`` (0x0012), then a
       read of ``FAULT_LATCH`` (0x0011)
     - ``FAULT_NOW`` reads 0 before ``REARM``
     - ``FAULT_LATCH`` reads 0, ``fault_latched`` released, outputs still
       safe for the wait
   * - 7
     - reads of ``CASE`` (0x1006)
     - ``CASE`` bit 0 set
     - at the flip tick: case step 0 begins, the engines arm it if their
       ``RUN`` is set, ``STEP_NUMBER`` and the phase count from 0, ``CASE``
       bit 1 and ``STATUS`` bit 3 clear, and two cycles later the outputs
       follow the supervisor alone

The host may stop the case (``RUN`` clear) at any point of the wait, and the
load is asked for again when ``RUN`` is set. If ``CASE`` bit 0 stays clear
for more than a few load times while bit 2 (standby tagged) is set, the
load was refused, and 0xC008 and 0xC009 give the count and the cause. The
case must then be ended (``RUN`` clear and ``CASE_CONTROL`` bit 1), the
library rewritten and the sequence taken up at order 2.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Format
     - Defined in
   * - Number formats, solve and compensation arithmetic
     - data formats chapter
   * - Library slot layout and SDRAM map
     - data formats chapter and compiled case chapter
   * - Capture record
     - SDRAM chapter, "Capture"
   * - Link frame
     - links chapter, "Frame"
   * - Output sample code and demodulator injection
     - analog I/O chapter

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests that meet
     - Outcome
     - Defined in
   * - A library write from the host while a case runs
     - The bulk port refuses it and the reply carries status 7 (refused).
       Nothing is written.
     - host link chapter, "Bulk port"
   * - A host read of a capture record while it is being overwritten
     - The read returns the whole old record or the whole new one, never a
       mix. Which one is free. An SDRAM-domain reset in mid-write can leave
       one record torn, and the ring then restarts at record 0.
     - SDRAM chapter, "Capture"
   * - A register access while the logic behind it is in reset
     - The crossing refuses it and the reply carries status "port reset".
       After that domain's reset only a session open is accepted in its
       session.
     - host link chapter, "Resets"
   * - A breaker command while a load is in progress
     - The load in progress is replaced only if the new target can still be
       resident at every pending operating instant. Otherwise it completes,
       flips in at its instant, and the new target loads after the flip.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A host stop in mid-load
     - The whole loader crossing resets, the standby tag is cleared and the
       breaker logic requests its target again when the case resumes.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A host stop while a case waits for its initial state
     - The load is cut and asked for again once ``RUN`` is set. The steps stay
       at 0, and case step 0 is still the tick of the first flip.
     - solver chapter, "Breaker model", "Case start"
   * - Two breakers parting within one load time
     - One state with both breakers open is loaded, and every pole still
       carrying current is held by compensation until its own zero.
     - protocols chapter, "Bank ownership", "Rules decided"
   * - A bulk packet of an earlier transfer arriving late
     - It is dropped without a reply, so newer data is never overwritten.
     - host link chapter, "Bulk port"
   * - Two engines publishing element currents in the same cycle
     - Each word is queued and sent in engine order, engine 0 first.
     - engine chapter, "Element-current bus"
