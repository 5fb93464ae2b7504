.. ===========================================================================
.. 08-output.rst : disparity packets on gigabit Ethernet
.. ===========================================================================

8 Output Bridge
===============

