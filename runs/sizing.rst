Sizing of ROB_ENTRIES
=====================

The reorder depth was set from the cell count of the first synthesis, as
*Brenta-SMI specification* asks in its section Cells and area: the value
within 12 to 24 that comes nearest 50,000 cells.

Each count is the mapped netlist that ``flow/synth.tcl`` writes (LVT cells of
the SS Liberty, the eight macros, no scan flops, no repair buffers), with the
parameter overridden by ``read_slang -G ROB_ENTRIES=N`` in a copy of the
script under ``build/sizing``. The RTL is that of the commit which adds the
RTL, with the write port's reset term added.

============  ========  ====================
ROB_ENTRIES   cells     cell area (um2)
============  ========  ====================
12            51,191    12,600 incl. macros
16            54,840    13,100 incl. macros
24            61,966    14,100 incl. macros
============  ========  ====================

Each step of four entries moves about 3,600 cells, more than the
specification's estimate of 1,400, because every entry adds a 64-bit word with
its clock gate, the write demultiplexer and a wider head multiplexer in each of
the four ROBs. ROB_ENTRIES is therefore 12, at 51,191 cells. The planned size
is not corrected, since the design is within 2.4% of 50,000 with the parameter
at its lower bound.

The first synthesis of the flow, on an earlier state of the same RTL at 16
entries, counted 53,855 cells.

Throughput at 12 entries is checked by the reference model and by the
testbench's workload run (see the run table).
