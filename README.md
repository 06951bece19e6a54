# Shaoxing-BFT

Shaoxing-BFT is the frequency-domain beamforming self-trigger of an air-shower
radio station chip. It takes 64-bin spectra of eight antennas on a 256-bit
stream, turns them in eight 256x32 SRAMs so that every bin of all antennas is
read in one cycle, forms BEAMS = 3 beams per bin with 4-bit samples and 5-bit
phase-ramp weights, masks bins whose running median stands above a multiple
of the band mean, and sends a 64-bit trigger word when a beam's block power
rises above its tracked noise level. It is configured over a byte-wide
register ring. It is one block on sky130hd at 82.5 MHz.

![Placed layout](runs/img/layout.png)

STATUS_TABLE

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Specification: rates, pipeline, units, clocking, size, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, register map, arithmetic, collisions |
| [doc/physical.rst](doc/physical.rst) | Floorplan, pins, power grid, clock tree plan |
| [doc/design_review.rst](doc/design_review.rst) | Review of the plan: failing cases and fixes |
| [runs/runs.rst](runs/runs.rst) | Table of flow runs and their records |

## Test

    make ci

This is the command that `.ci/run` calls. It runs the model's self-test, the
sign-off groups `lock,design,bench` (and mutants), the four-state simulation,
synthesis, floorplan and global placement, `signoff run --early` on the
placed database in both modes, and the floorplan check.

## Tools

The project needs the tools of this machine kind on PATH: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros. Python 3.11 with NumPy runs the model,
and pytest its self-test (`.ci/run` installs it).
