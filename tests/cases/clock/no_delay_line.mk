# -----------------------------------------------------------------------------
# no_delay_line.mk  Clock trees built without their delay lines
# -----------------------------------------------------------------------------

# The trees alone arrive 0.3 to 0.9 ns short of the insertion targets.
export CLOCK_DELAY_CELLS =
