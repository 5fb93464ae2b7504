.. ===========================================================================
.. 09-host-trace.rst : host protocol, register bus and trace
.. ===========================================================================

9 Host Port, Registers and Trace
================================

