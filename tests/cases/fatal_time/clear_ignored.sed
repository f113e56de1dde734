# ============================================================================
# clear_ignored.sed : FATAL_TIME ignores a clear acting with a divergence
# ============================================================================

s/^\( *assign fatal_time_load *= *\).*;/\1diverged \&\& !fault_fatal;/
