.. ===========================================================================
.. 07-sdram.rst : SDRAM part, address map and arbitration
.. ===========================================================================

7 SDRAM Controller and Arbiter
==============================

