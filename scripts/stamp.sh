#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/stamp.sh STAMP [text=WORDS | FILE | FOLDER]..." >&2
  exit 2
fi

stamp=$1
shift

for item in "$@"; do
  case $item in
    text=*) ;;
    *)
      if [ ! -e "$item" ]; then
        echo "stamp: $item is missing (for $stamp)" >&2
        exit 1
      fi
      ;;
  esac
done

digest() {
  for item in "$@"; do
    case $item in
      text=*) printf '%s\n' "$item" ;;
      *)
        if [ -d "$item" ]; then
          printf '%s\n' "$item"
          (cd "$item" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum)
        else
          printf '%s ' "$item"
          sha256sum < "$item"
        fi
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
}

# The stamp keeps its date while the content of its inputs is unchanged, so
# make redoes a stage on new content and never on a new date alone.
sum=$(digest "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
