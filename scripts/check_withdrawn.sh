#!/usr/bin/env bash
# usage: check_withdrawn.sh SHAPE FILE...
set -u

shape=$1
shift
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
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
  # a layout is read for its cell names, since its text is binary
  case "$file" in
    *.gds | *.gds.gz | *.oas)
      if ! cells=$("$python" "$(dirname "$0")/layout_cells.py" "$file"); then
        echo "FAIL: $file can't be read as a layout"
        status=1
        continue
      fi
      found=$(grep -m 5 -- "$shape" <<< "$cells")
      if [ -n "$found" ]; then
        echo "$found" | sed "s|^|$file: cell |"
        echo "FAIL: $file has a cell named $shape"
        status=1
      fi
      ;;
    *)
      found=$(zgrep -n -m 5 -- "$shape" "$file")
      if [ -n "$found" ]; then
        echo "$found" | sed "s|^|$file:|"
        echo "FAIL: $file names $shape"
        status=1
      fi
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS: $# files, none names $shape"
fi
exit $status
