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
   * - trace ring and readback
     - Readback only while the capture is stopped. A block read of the ring
       during a capture returns "busy".
     - specification section 9.4
