.. ===========================================================================
.. 10-sensor-loss.rst : sensor loss detection and recovery
.. ===========================================================================

10 Sensor Loss and Errors
=========================

