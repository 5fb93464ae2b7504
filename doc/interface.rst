.. ===========================================================================
.. interface.rst : ports, registers, packets and host protocol
.. ===========================================================================

##########################################
hussar-proto Depth Subsystem Interface
##########################################

.. include:: iface/pins.rst
.. include:: iface/sdram.rst
.. include:: iface/registers.rst
.. include:: iface/host.rst
.. include:: iface/packets.rst
.. include:: iface/ordering.rst
.. include:: iface/timing.rst
