#!/usr/bin/env bash
# usage: check_withdrawn.sh SHAPE FILE...
set -u

shape=$1
shift
if [ $# -eq 0 ]; then
  echo "FAIL: no files to check for $shape"
  exit 1
fi

status=0
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: $file can't be read"
    status=1
    continue
  fi
  found=$(zgrep -n -m 5 -- "$shape" "$file")
  if [ -n "$found" ]; then
    echo "$found" | sed "s|^|$file:|"
    echo "FAIL: $file names $shape"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: $# files, none names $shape"
fi
exit $status
