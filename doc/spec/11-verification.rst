.. ===========================================================================
.. 11-verification.rst : verification plan and results
.. ===========================================================================

11 Verification
===============

