#!/usr/bin/env bash
# Flat clock report of rsi_top
# Takes the options of flat_timing.sh, which runs the sessions.
FLAT_CHECK=clock_report exec "$(dirname "$0")/flat_timing.sh" "$@"
