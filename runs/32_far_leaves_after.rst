=====================================================
Run 32: Far Leaf Buffers Moved After the Tree's Steps
=====================================================

1 Setup
=======

Run 32 (``23155e6``, ``make signoff NUM_CORES=12`` from 01:11 UTC) took
run 30's results up to placement and ran the tree step of run 31's
record, Section 3: trial F's late launch step with 20,000 paths, scan
windows by clock net, two capture rounds, and then the move of far leaf
buffers to the centre of their registers.

2 Results
=========

The tree step hung 28 nodes earlier, moved 294 leaf buffers and added 75
capture stages. Steps of a chain to a later clock fell from 4,913 to 628,
and the step left 4,198 hold buffers (run 30: 4,840). Setup after the
tree's repair read -0.01 ns (TNS -0.02 ns), as in trial F.

Global route ended with no overflow, and after its repair setup read
-0.242 ns on 47 endpoints (TNS -13.3 ns), with ``source_now[6]`` of the
store's readout the worst. Run 30 read -0.229 ns there. The placement
estimate of the tree step is thus 0.23 ns optimistic on the store's
readout on both trees, and the steps that place the clock against it see
the readout as met.

Detailed routing had reached about 90% with 46 violations at 02:21 UTC
when the session ended and stopped the run. Its results were lost with
the machine, so no sign-off figure exists for run 32.

3 Next Run
==========

The late launch and capture steps run again after the repair at global
route, on the global routes' parasitics, so that they see the store's
readout as sign-off does.
