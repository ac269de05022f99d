#!/bin/sh
# openroad under valgrind's memory check, for ORFS's run target
# (OPENROAD_EXE); the log goes to VALGRIND_LOG.
exec valgrind --tool=memcheck --log-file="$VALGRIND_LOG" --trace-children=yes --undef-value-errors=no --num-callers=8 "$(command -v openroad)" "$@"
