# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with INT16 outlier weights computed on side lanes,
built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB global
buffer in eight banks, the crossbar, the reduction and requantization, the
fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes) four
times.

![npu_tile placed](runs/img/npu_tile_placed.png)

The design is **not signed off**. The table gives each target against the
latest measured figure, and the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | | |
| placed WNS at SS, pe_cluster | -0.047 ns or better | | |
| placed WNS at SS, npu_tile | -0.047 ns or better | | |
| partition utilization | 56% | | |
| partition outline | 1.2:1 | | |
| SLVT share, each level | 32% or less | | |
| cells, pe_cluster (estimate 26,000) | | | |
| cells, npu_tile own (estimate 15,000) | | | |

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `cluster/` the partition, `tile/` the top) |
| `sim/` | behavioural models of the SRAM macros and of the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow (OpenROAD flow scripts with the project's own Tcl) |
| `designs/`, `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `doc/` | the specification, interface, units, constraints, verification and design review |
| `runs/` | the table of runs and their records |

## Use

You need the installed `signoff` command (the project's sign-off tool),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

    make -j 3 ci     # the test command: what CI runs
    make bench       # the testbench runs on the RTL
    make cases       # regenerate tests/cases from the model
    make signoff     # every level from a clean checkout to GDS, then sign-off

`build/` holds every product. It may be a link to a cache folder.
