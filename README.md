# hussar-proto

Pre-silicon prototype of the depth subsystem of an industrial stereo camera
ASIC, built on a Lattice ECP5 LFE5U-85F, speed grade 8, CABGA381. Two
1280x800 sensors at 60 fps are written to SDR SDRAM, every second pair is
replayed to the disparity core at 50 MHz, and the disparity map leaves on
gigabit Ethernet as UDP at 30 fps. A synchronous USB FIFO bridge carries the
register bus, sensor I2C and trace readback.

The RTL is SystemVerilog in ASIC style. SRAM macros, clock gates and the clock
divider are instantiated by cell name and mapped to the FPGA by wrappers.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | algorithm, schedule, clocks, resets, units, verification |
| doc/interface.rst | pins, registers, packet formats, host protocol |
| doc/design_review.rst | review findings and the tests that cover them |

## Build and test

The tools are the ones on the `chip` machine image: Yosys with read_slang,
nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog, g++ and Python 3 with
NumPy. `.ci/run` installs the rest.

Test command (CI):

    make ci

Other targets:

| Target | What it runs |
|---|---|
| `make lint` | document and RTL lint |
| `make test` | unit tests and testbenches |
| `make synth` | whole-design synthesis and packing |
| `make model` | Murphi models of the slot table (outside CI) |
| `make full` | full-size runs: scenes, full-length simulation, place and route |

## Status

Nothing is built yet.
