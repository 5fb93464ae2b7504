.. ===========================================================================
.. 01-overview.rst : subsystem overview
.. ===========================================================================

1 Overview
==========

