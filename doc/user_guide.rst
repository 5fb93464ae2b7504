.. ===========================================================================
.. user_guide.rst : lab guide to the host software
.. ===========================================================================

#########################################
hussar-proto Lab Host Software User Guide
#########################################

The board is configured and read through the USB bridge with one command,
``hussar``, which speaks the host protocol of section 4 of the interface
document. It brings the board up, sets up the sensors and the PHY, starts
and stops the triggers, shows status and counters, and captures and reads
back the trace. The package is specified in section 13 of the
specification, which gives every limit and error.

1 Installation
==============

1.1 Package
-----------

The package needs Python 3.11 or later and NumPy, and pyftdi for the bridge.
It is installed from the repository with pip, as follows.

::

    pip install "./host[ftdi]"

This installs the ``hussar`` command. Without the ``ftdi`` extra the
package still reads captures and talks to the simulation link. From a
checkout, ``python3 -m hussar`` in ``host/`` runs the same command without
installing.

1.2 Bridge EEPROM
-----------------

The FT232H must start in 245 FIFO mode, which is a setting of its EEPROM:
channel A type "245 FIFO" and the D2XX driver instead of the virtual COM
port. With FTDI's FT_PROG, this is Hardware Specific, Port A, Hardware,
"245 FIFO" and Driver "D2XX Direct". With the ``ftconf.py`` tool that comes
with pyftdi, it is written as follows.

::

    ftconf.py -c channel_a_type=FIFO -c channel_a_driver=D2XX -u ftdi://ftdi:232h/1

The bridge must be unplugged and plugged in again after the EEPROM is
written. The host software then selects the synchronous mode (bit mode
SYNCFF) every time it opens the bridge, so CLKOUT runs at 60 MHz only while
it is open.

1.3 Host Driver
---------------

pyftdi reaches the bridge through libusb, not through FTDI's drivers. On
Linux the lab user needs access to USB device 0403:6014, usually through a
udev rule, and the ``ftdi_sio`` serial driver must not hold the interface.
On Windows the interface needs the WinUSB driver, installed for example with
Zadig, in place of FTDI's driver. ``ftdi_urls.py`` of pyftdi lists the
bridges that pyftdi can open and their URLs.

None of sections 1.2 and 1.3 has been tried on hardware. The bridge
transport of the package has never run on an FT232H, and only the
simulation link has carried its requests.

2 Connection
============

Every command that talks to the board takes the bridge's URL with
``--ftdi``, or the simulation link's address with ``--link HOST:PORT`` or in
the environment variable ``HUSSAR_LINK``. The options are given before the
command, as follows.

::

    hussar --ftdi ftdi://ftdi:232h/1 identify --range 70

The global options are listed in the following table.

================  ===============================================================
Option            Meaning
================  ===============================================================
--ftdi URL        FT232H bridge
--link HOST:PORT  simulation link of the top-level testbench
--time-scale S    link only, wall-clock seconds that one simulated second may take
--timeout S       seconds without a response byte before the response is lost
--poll-pause S    seconds of device time between two polls of a status register
--max-polls N     polls before a wait fails
--verbose         every request and response frame in hexadecimal, on stderr
================  ===============================================================

The exit codes are listed in the following table.

====  ==================================================================
Code  Meaning
====  ==================================================================
0     done
1     a check failed, or a bring-up step failed
2     usage error, or a file that cannot be read or parsed
3     protocol error: a status other than ok, a lost response, a tag out
      of order, a short block read or a trailer other than ok
4     transport error: no bridge, connection closed, a transport timeout
====  ==================================================================

3 Commands
==========

Registers are named by domain and name, for example ``sys.TRIGGER_PERIOD``
or ``pix_l.GEOMETRY``. A name that only one domain uses may be given alone
(``TRIGGER_PERIOD``), and an address may be given as a number. Numbers are
decimal or 0x hex. ``hussar COMMAND --help`` lists the arguments of a
command.

3.1 Identification and Registers
--------------------------------

``identify`` shows ID, VERSION, RANGE, the frame size of each eye, the trace
ring and REQUEST_GAP, and fails if RANGE differs from the range given.

::

    hussar identify --range 70

``domains`` writes and reads back SCRATCH of each domain. A domain in reset
or without a clock is shown with RESET_STATUS and BUS_CLEAN.

::

    hussar domains sys core tx

``read`` shows registers with their fields, and ``write`` writes one.

::

    hussar read sys.TRIGGER_PERIOD RANGE 0x6020
    hussar write core.THRESHOLDS 0x201 --read-back

3.2 Sensors
-----------

``sensor-setup`` writes every register of one or more setting files
(section 4) and reads each one back.

::

    hussar sensor-setup left.txt right.txt

``i2c-read`` and ``i2c-write`` access one sensor register, at the bus speed
last set unless ``--bus`` is given.

::

    hussar i2c-read --device 0x10 0x0000 --count 2
    hussar i2c-write --device 0x36 0x0040 0x05 --bus 400k

3.3 PHY and Network
-------------------

``mdio-read`` and ``mdio-write`` access one PHY register, at PHY address 1
unless ``--phy`` is given.

::

    hussar mdio-read 2
    hussar mdio-write 0 0x1140

``phy-setup`` resets the PHY through PHY_CONTROL, reads its identifier,
writes the registers given and waits for the link at 1000 Mb/s, full
duplex.

::

    hussar phy-setup --reset-ms 20 --write 9=0x0300

``net`` shows the network addresses, or writes the ones given and shows all.

::

    hussar net --dest-ip 192.168.1.1 --dest-mac 00:1b:21:3a:4f:10 --dest-port 5000

3.4 Trigger, Status and Reset
-----------------------------

``trigger`` sets the trigger period and latency limit in clk_sys cycles,
loads the trigger count and starts or stops the triggers.

::

    hussar trigger --period 2083333 --start
    hussar trigger --stop

``status`` shows STATUS, STICKY and the counters of every domain, decoded by
field, and with ``--clear`` then clears the counters and sticky flags.

::

    hussar status --clear

``reset`` holds domains in reset through SYS_RESET and waits until they
leave it. Resetting usb resets the host port itself, after which the
command resynchronizes with the board.

::

    hussar reset core tx

3.5 Trace
---------

A capture is configured, armed, triggered, waited for and read back with
the trace commands. The example below takes the replayed pixel pairs of
columns 0 to 497, as in section 1.5.6 of the hand-off document.

::

    hussar trace-config --source pixels --window-x 0:497 --events on --post-count 0x100000
    hussar trace-arm
    hussar trace-wait --force
    hussar trace-read --out trace.bin

``trace-read`` takes the ring's bounds from TRACE_RING_BASE and
TRACE_RING_END, reads the valid data in ring order across the ring's top,
and shows the word offset of the trigger in the file. The file is decoded
with ``hussar trace-decode``.

3.6 Captures and Live Stream
----------------------------

``frames`` reads a pcap capture of the UDP stream, ``trace-decode`` a trace
readback, and ``receive`` takes the stream live from a UDP socket. They are
described by their ``--help``.

4 Sensor Setting Files
======================

A setting file holds one sensor register per line, as an address and a
value, with an optional read-back mask and an optional wait. Its format is
given in section 13.7 of the specification. An example for a sensor at
address 0x10 on the 400 kHz bus is shown below. Its second register is
written without read-back and followed by a pause of 10 ms, as a
self-clearing reset register needs.

::

    # Left sensor
    bus 400k
    device 0x10
    0x0100  0x00
    0x0103  0x01  mask=0 wait=10
    0x3034  0x1A
    0x0100  0x01

The register settings come from the sensor's datasheet. They must give 1280
x 800 active pixels, 8-bit output with LV and FV active high, and one frame
for each TRIG pulse. The testbench's sensor models have their own file,
``tests/cases/host/sensor_model.txt``.

5 Bring-up
==========

5.1 Steps
---------

The bring-up of section 1.5 of the hand-off document is run by one command,
which stops at the first step that fails and names the step, the request
and the values seen.

::

    hussar --ftdi ftdi://ftdi:232h/1 bring-up --range 70 --sensor left.txt --sensor right.txt \
        --dest-ip 192.168.1.1 --dest-mac 00:1b:21:3a:4f:10 --periods 60

The steps can also be run one by one with the commands of section 3, as
listed in the following table. The byte frames of each step are in the
tables of the hand-off document, which remain the reference for a check by
hand.

====  ==========================  ========================================  ==========================
Step  Hand-off section            Commands                                  Expected
====  ==========================  ========================================  ==========================
1     1.5.1 Identification        ``identify --range N``,                   range N, every domain ok,
                                  ``write HOST_STICKY 0x3FFFF``,            RESET_STATUS bits 4:0
                                  ``read RESET_STATUS``,                    zero
                                  ``domains sys core tx``
2     1.5.2 Sensor Configuration  ``sensor-setup FILE ...``,                every register read back,
                                  ``read RESET_STATUS pix_l.GEOMETRY        bits 7:6 zero, both eyes
                                  pix_r.GEOMETRY``                          of the same size
3     1.5.3 PHY and Link          ``phy-setup``, ``net --dest-ip ...``      link up, addresses read
                                                                            back
4     1.5.4 Capture               ``status --clear``, then ``status``       counters as in section
                                  after a number of trigger periods         5.2
====  ==========================  ========================================  ==========================

5.2 Streaming Check
-------------------

The last step waits ``--settle-periods`` trigger periods (2 by default),
reads the counters, waits ``--periods`` trigger periods (8 by default) and
reads them again. The period is read from TRIGGER_PERIOD and the frame
height from GEOMETRY, so the same command serves a full-size bitstream and
the short frames of the testbench. The increments must match the rates of
section 1.5.4 of the hand-off document within one frame. With the 60 Hz
trigger, ``--periods 60`` checks one second as the hand-off does.

5.3 Short Frames on the Simulation Link
---------------------------------------

The short-frame build of the testbench runs a trigger period of 25,000
clk_sys cycles and a latency limit of 18,000, which the scenarios write
before anything else. The bring-up command writes them first when they are
given. ``make link-client`` starts the testbench in link mode, sets
``HUSSAR_LINK`` and runs the command given, as follows.

::

    make link-client LINK_PLUSARGS=+limit_us=50000 LINK_COMMAND="env PYTHONPATH=host python3 -m hussar \
        bring-up --range 8 --sensor tests/cases/host/sensor_model.txt --trigger-period 25000 \
        --latency-limit 18000 --phy-reset-ms 0.01"

Simulated time runs several thousand times slower than real time, so the
PHY reset is shortened to 10 us here. The testbench ends its scenario when
the command ends and reports its error count, which the command shows.
