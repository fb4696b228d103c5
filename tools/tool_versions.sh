#!/usr/bin/env bash
# Name, executable and version of each tool of the flow, a tab between, one line a tool
set -u

tools=("$@")
[ $# -gt 0 ] || tools=(gatesyn laypnr poppy eqcheck)

status=0
for name in "${tools[@]}"; do
  # laypnr's -version leaves out the build and the sum of its sources, which
  # its --version gives.
  case $name in
    gatesyn | laypnr | poppy | eqcheck) option=--version ;;
    *) echo "$name: no version command known" >&2; status=1; continue ;;
  esac
  path=$(command -v "$name") || { echo "$name: not found" >&2; status=1; continue; }
  version=$(timeout 60 "$path" $option 2>&1) || { echo "$name: $option ended with exit $?" >&2; status=1; continue; }
  if [ -z "$version" ] || [ "$(printf '%s\n' "$version" | wc -l)" -ne 1 ]; then
    echo "$name: $option did not print one line" >&2; status=1; continue
  fi
  printf '%s\t%s\t%s\n' "$name" "$path" "$version"
done
exit $status
