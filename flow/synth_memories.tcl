# REGISTER NAMES OF ARRAYS
# read_slang turns each unpacked array that a loop writes into a memory. Mapped late, in the
# synthesis script's fine step, memory_map's words of one array came out as one wide register that
# took the name of its first word: stage_tail [2:5] of u_wheel became stage_tail[1][0..19] and
# stage_tail[2][0..19], and sign-off's RTL match (run t6) paired stage_tail[2][0] with a register of
# another word. Mapped here, right after the sources are read, each word keeps its own index, as in
# the RTL: stage_tail[2][0] to stage_tail[5][9].
# Sourced by the flow's canonicalisation step after the design is elaborated, in Yosys's Tcl mode,
# where 'proc' alone would be Tcl's own command.
yosys proc
yosys memory_map
yosys opt_clean
