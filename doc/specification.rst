.. ===========================================================================
.. specification.rst : depth subsystem prototype specification
.. ===========================================================================

##########################################
hussar-proto Depth Subsystem Specification
##########################################

.. include:: spec/01-overview.rst
.. include:: spec/02-clocks-resets.rst
.. include:: spec/03-capture-ring-replay.rst
.. include:: spec/04-core-algorithm.rst
.. include:: spec/05-core-schedule.rst
.. include:: spec/06-cells.rst
.. include:: spec/07-sdram.rst
.. include:: spec/08-output.rst
.. include:: spec/09-host-trace.rst
.. include:: spec/10-sensor-loss.rst
.. include:: spec/11-verification.rst
.. include:: spec/12-floorplan.rst
.. include:: spec/13-host-software.rst
