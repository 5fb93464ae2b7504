.. ===========================================================================
.. 02-clocks-resets.rst : clock domains, resets and handshakes
.. ===========================================================================

2 Clocks and Resets
===================

