.. ===========================================================================
.. 03-capture-ring-replay.rst : sensor capture, slot table and replay
.. ===========================================================================

3 Capture, Pairing, Ring and Replay
===================================

