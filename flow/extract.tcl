# ============================================================
# extract.tcl  Extraction of a routed database in a session of its own
# ============================================================
# EXTRACT_ODB   routed database
# EXTRACT_RULES extraction rules of one corner
# EXTRACT_SPEF  parasitics written from it
# The closure stage extracts here rather than in its own session:
# after extract_parasitics the detailed router read the database's
# wires as non-orthogonal (DRT-1010) or stopped in its guide
# processing (runs/route.rst, section 19).
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT DONE"
