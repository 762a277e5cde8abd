#!/bin/sh
# simulate.sh FILELIST TOP [noassert]: four states from X, zero delay
if [ "$3" = noassert ]; then
  set -- "$1" "$2" --no-assert
else
  set -- "$1" "$2"
fi
exec poppy sim -nospecify --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
  --timescale 1ns/1ps -f "$1" --top "$2" $3
