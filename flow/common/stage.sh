#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: stage.sh STAMP [-i INPUT]... [-s SETTING]... [-r RESULT]... -- COMMAND..." >&2
  exit 2
fi

# A stage reruns only when the content of its inputs changes, never on file dates, because
# build/ can come back under a checkout laid down afresh.
stamp=$1
shift
inputs=()
settings=()
results=()
while [[ $# -gt 0 && $1 != -- ]]; do
  case $1 in
    -i) inputs+=("$2") ;;
    -s) settings+=("$2") ;;
    -r) results+=("$2") ;;
    *) echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
shift

# A missing input fails the hash, and so the stage.
digest=$(
  for file in "${inputs[@]}"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  for setting in "${settings[@]}"; do
    printf '%s\n' "$setting"
  done
)
hash=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .stamp)
current=yes
[[ -f $stamp && $(head -1 "$stamp") == "$hash" ]] || current=no
for result in "${results[@]}"; do
  [[ -e $result ]] || current=no
done
if [[ $current == yes ]]; then
  echo "$name: inputs unchanged, nothing to do"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
printf '%s\n%s\n' "$hash" "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
