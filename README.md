# Angara-SCU

Angara-SCU is the sparse tensor coordinate subsystem of a tensor-algebra
accelerator, implemented in ASAP7 for a 1.175 GHz core clock. Four hardened
engine partitions (`scu_engine`, placed as `u_engine_0` to `u_engine_3`)
stream compressed fibers out of their local SRAMs, intersect or union their
coordinates and reduce matched BF16 blocks in FP32 on six value lanes. The top
level (`scu`) holds four shared 256 x 256 chunk banks, a refill engine on a
256-bit AXI4 manager, the crossbar between banks and engines, a 32-bit
AHB-Lite register port on the fabric clock, the analog team's PLL with a
glitch-free core clock switch, and two flop stations of a neighbour's 528-bit
ring bus. The design has 32 SRAM macros as placed.

![Routed engine partition](doc/images/scu_engine.png)

*The routed `scu_engine` (run engine-route-1).*

## Status

STATUS_TABLE

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | the plan: levels, clocks, resets, PLL, memories, floorplan, clock tree, power, scan, budgets |
| [Interfaces and registers](doc/interface.rst) | ports, registers, command lines and data formats of both levels |
| [Engine operation](doc/engine.rst) | fibers, tokens, co-iteration, lane arithmetic, rate and its bounds |
| [Design review](doc/design_review.rst) | findings against the plan and the test or run that covers each |
| [Integration notes](doc/integration.rst) | hand-off views and the PLL's placement, supply and timing |
| [Runs](runs/) | the table of layout runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make -k ci

It runs the reference model's self-test, regenerates the test cases and
compares them with `tests/cases`, the self-tests of the project's own checks,
the lock, design and bench checks of both levels under `signoff`, the engine's
mutants, and the layout flow of both levels through global route with the
early sign-off and the project's floorplan, SLVT, slack, scan and reset checks.
`make help` lists the other targets. Results go under `build/`.

The project needs these installed tools:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` is sign-off;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), which also says which tool
  runs each step; nothing outside `tools/` names them;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/`, `engine/`, `top/`) |
| `models/` | simulation models of the SRAM macros and the PLL |
| `tb/` | the engine and top testbenches and the reset check bench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases (engine and top) |
| `constraints/` | SDC by level and mode |
| `views/pll/` | the PLL's LEF and Liberty, with their generator |
| `flow/` | layout settings and hook scripts of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | tool commands, the synthesis script and tool notes |
| `runs/` | run table and run records |
| `designs/` | design descriptions of both levels |
