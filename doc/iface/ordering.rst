.. ===========================================================================
.. ordering.rst : outcome where requests meet on one resource
.. ===========================================================================

6 Ordering
==========

The following table gives, for every resource on which two requests can
meet, the outcome or the statement that the order is free. The rule itself
is stated once, in the section named.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Resource
     - Outcome
     - Stated in
   * - register bus, one domain
     - One access at a time per channel. A new access waits until the target
       has seen the old request low with its tag, so accesses take effect in
       host order and a timed-out write never lands.
     - specification section 2.7
   * - register bus, two domains
     - The host port issues one request at a time, so responses return in
       request order whatever the domains.
     - specification section 9.1
   * - SDRAM arbiter
     - Refresh first, then round robin. Between clients the order is free,
       within a client requests are served in issue order, and bursts take
       effect in grant order.
     - specification section 7.8
   * - slot table
     - One operation per cycle in the decide stage. A trigger waits for an
       empty update stage and retires the slot of its count first, so no
       frame start or pair select meets a slot being retired.
     - specification section 3.6
   * - ring line, writer and replay
     - The per-line guard drops the frame rather than write a line that the
       replay has not yet read.
     - specification section 3.6
   * - SDRAM, block read and trace writer
     - A block read taken while a capture runs returns "busy". A capture
       armed during a block read ends the read, whose trailer is then "busy"
       and whose remaining words are zero. The capture is never delayed.
     - interface section 4.6
   * - SDRAM, block read and the pair ring
     - Free order at the arbiter. A read of a pair slot may return words of
       two frames. No frame is dropped and no line underruns for the read.
     - specification section 9.6
   * - Ethernet transmit, ARP reply and UDP packets
     - A status packet that is due goes first, then the data queue head, and
       an ARP reply only when neither waits. A reply starts only in the gap
       after a packet, so it delays a data packet by at most 0.67 us.
     - specification section 8.9
   * - ARP reply queue
     - Four replies wait in request order. A request that finds the queue
       full is dropped and counted in ARP_DROPS, one that finds the crossing
       busy in RX_DROPS.
     - specification section 8.9
   * - I2C master, command while busy
     - The command is discarded and I2C_STATUS.REJECTED is set. The command
       in progress completes unchanged.
     - specification section 9.3
   * - MDIO master, command while busy
     - The command is discarded and MDIO_STATUS.REJECTED is set. The frame in
       progress completes unchanged.
     - specification section 9.4
   * - trace writer, event and core word in one cycle
     - The event word is written first.
     - specification section 9.5
