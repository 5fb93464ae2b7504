# receiver: live receiver of the UDP stream on loopback

The live receiver (`python3 -m hussar receive`, host/hussar/receiver.py) was
run on loopback against tests/host/udp_replay.py, which sends the datagrams
of a pcap capture at a pixel payload rate and repeats the capture's frames
with their trigger counts and the status packets' forwarded and aborted
counts advanced. Both are Python 3.11. The machine was shared with other
jobs (load average 17 to 24 on 15 cores during the rate runs).

Commands:

    make BUILD=/var/cache/receiver-build test-receiver
    make BUILD=/var/cache/receiver-build test-reader-full full-receiver

full-receiver takes the capture of test-reader-full under the lock of its
work folder. The first full-receiver run used a capture that test-reader-full
made before the reader moved into the package. For the second run
full-receiver was started while test-reader-full of the package was running
(17 min 40 s, 5 frames equal to the model, 445,829 valid disparities of 256
or more). It waited 10 minutes for the lock and then used that capture
without a simulation of its own:

    capture: /var/cache/receiver-build/reader/full/main.pcap of an earlier test-reader-full

## Result

The following table lists the runs of both targets. Every complete frame
was compared with the model bit for bit in disparity, validity and reason.

| Run | Capture | Frames | Rate sent | Rate received | Lost | Kernel drops |
|---|---|---|---|---|---|---|
| test-receiver, clean | short frame 128 x 64, 7 frames | 100 | 20.0 Mb/s | 20.0 Mb/s | 0 | 0 |
| test-receiver, drops | same | 30 | 20.0 Mb/s | 20.0 Mb/s | 4 dropped, 4 reported | 0 |
| full-receiver, clean | full size 1280 x 800, 5 frames | 300 | 491.6 Mb/s | 491.6 Mb/s | 0 | 0 |
| full-receiver, drops | same | 60 | 491.5 Mb/s | 491.5 Mb/s | 4 dropped, 4 reported | 0 |
| full-receiver, clean, second run | same, made again | 300 | 491.5 Mb/s | 491.2 Mb/s | 0 | 0 |
| full-receiver, drops, second run | same | 60 | 491.6 Mb/s | 491.7 Mb/s | 4 dropped, 4 reported | 0 |

Lines of the clean full-size run (480,720 datagrams in 10.0 s):

    receive: UDP port 48196, receive buffer 8388608 bytes granted of 67108864 requested
    received: 480719 datagrams (480000 data, 0 abort, 719 status, 0 malformed) in 9.999 s, 491.6 Mb/s of pixels, 1280 x 800
    frames: 300 ended, 300 complete, 0 incomplete, 0 aborted, 0 without end of frame, 0 closed by restart, 0 open at the end, 0 started before the receiver
    lost: 0 data packets, 0 frames, 0 abort packets, 0 status packets, 0 frames ended without a cause
    socket: 0 datagrams dropped by the kernel
    compared: 300 frames of 1280 x 800 with the model, bit for bit in disparity, validity and reason

The kernel granted 8 MiB, twice net.core.rmem_max (4 MiB), against the
64 MiB asked for. The pass with drops removed a data packet inside a frame,
an end-of-frame packet, the first packet of the next frame and a status
packet, and each was reported with its trigger count:

    replay: dropped datagram 1612 (data, trigger count 3, row 3 segment 1)
    replay: dropped datagram 3206 (status, trigger count 6, row 0 segment 0)
    replay: dropped datagram 4807 (data, trigger count 5, row 799 segment 1)
    replay: dropped datagram 4809 (data, trigger count 7, row 0 segment 0)
    lost: trigger count 3: 1 data packet before row 4 segment 0 never arrived
    lost: status packet of trigger count 6 never arrived
    lost: trigger count 5: end of frame never arrived
    lost: trigger count 7: 1 data packet before row 0 segment 1 never arrived
    lost: 3 data packets, 1 frames, 0 abort packets, 1 status packets, 0 frames ended without a cause

The capture has no abort packet, so the loss of an abort packet is checked
only on crafted datagrams (tests/host/test_receiver.py, 22 cases, among them
lost abort packets with and without data, a whole lost frame, an end of
frame lost together with the following status packet, and a frame that ends
without a status packet after it).

## Rate margin

The receiver stayed in Python because it kept up at the full rate in every
run. The margin was measured with a crafted stream of 1280 x 800 frames
(300 frames, 480,360 datagrams) sent faster than the product stream. Every
datagram that the kernel dropped at the socket was counted as lost by the
receiver.

| Rate sent | Datagrams a second | Images written | Kernel drops | CPU of the receiver |
|---|---|---|---|---|
| 491.5 Mb/s | 48,040 | yes | 0 (four runs) | 6.4 s in 10.0 s |
| 491.5 Mb/s | 48,040 | no | 0 | 4.6 s in 10.0 s |
| 735 Mb/s | 71,850 | yes | 13,874 (2.9%) | 5.7 s in 6.7 s |
| 723 Mb/s | 70,600 | no | 1,425 (0.3%) | 3.7 s in 6.8 s |
| 977 to 983 Mb/s | 95,400 to 96,100 | yes | 3,641 (0.8%) and 47,149 (9.8%) | 4.8 to 5.9 s in 5.0 s |

The margin is thus below 1.5x on this machine while it runs other jobs.
The drops at the higher rates came in bursts (gaps of 7 to 1,146 packets in
the lost lines), which points to pauses of the receiving process longer
than the 8 MiB buffer lasts rather than to its mean cost of about 13 us a
datagram. A larger net.core.rmem_max is the first remedy on a lab host. The
wait limit of the receive loop is the kernel's receive timeout
(SO_RCVTIMEO), because a Python socket timeout polls before every datagram.

The replay tool in Python paces 48,000 datagrams a second within 0.1% and
sends up to 154,000 a second unpaced, so no C++ sender was needed either.

## Checks seen failing

A short-frame capture with one disparity bit flipped in one data packet (FCS
made good again) was replayed through receiver_end_to_end.py, which failed
as it should:

    range: frame 1: 1 words with a disparity above 31, the top of coarse range 8
    FAIL  receiver exit 1 on the clean replay
    FAIL  frame 1 (capture frame 1) disparity: 1 pixels differ, first at row 19 column 69 (260, model 4)
    FAIL: 16 problems

test_receiver.py failed on the clean case with one data packet dropped
(exit 1 where 0 was expected), and the rate check failed when it allowed
no stall at all (receiver 20.012 Mb/s over 0.655 s against 20.0 Mb/s).

## Not run

The receiver was not run against the link mode of the top-level testbench
(+link_udp), which was not part of this tree, nor on a network card or the
board. A receive buffer above 8 MiB (net.core.rmem_max raised) was not
tried. The reader's exit codes (1 malformed, 3 strict) were kept and differ
from the package's general scheme.
