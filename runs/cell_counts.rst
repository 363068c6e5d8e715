Cell counts of the first syntheses
==================================

The miss buffer depth was set from the slice's first synthesis. Counts are all cells of the
project's synthesis (``make synth``, LVT and SLVT at SS, ABC buffers and the four memories
included) and, for comparison, a generic Yosys synthesis mapped with ``dfflibmap`` and ``abc``.

========================== ==================== ===================== ========================
level and setting          project synthesis    generic synthesis     planned
========================== ==================== ===================== ========================
slice, 16 entries          44,032               32,993                24,000
slice, 8 entries           41,905               29,276                24,000
slice, 24 entries          not run              36,619                24,000
top, first RTL             181,506              189,939 (generic)     25,000 (plan), 34,000
                                                                      (specification's limit
                                                                      file)
========================== ==================== ===================== ========================

Each miss buffer entry costs about 460 cells and 168 flops in the generic count, and the slice
without entries is about 25,600 cells, so 8 entries come nearest the 24,000 estimate and the
parameter is set to 8. The slice is still above its estimate, and the top far above; the plan's
Size section corrects both and says why. The top's size is a miss against the specification's
limit of 51,000 logic cells in the synthesized netlist.
