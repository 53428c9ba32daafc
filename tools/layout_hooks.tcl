# laypnr options that the flow asks for by its own names

# The hold repair goes on past its margin by default and buffers endpoints that
# already meet it. -hold_missed_only stops it once every endpoint meets the margin.
proc hold_repair_limit {} {
    return {-hold_missed_only}
}
