# Sourced by eco_round.sh and eco_electrical.sh: what an attempt of the ECO
# router that failed leaves for the next one to clear.
# usage: eco_next_attempt LABEL LOG DRC
# LOG is the attempt's log and DRC its violation report. Each pin without an
# access point (DRT-1231) that the log names adds its cell to $ECO_RIP; when
# the router's passes ended with violations, each violation adds its box
# and nets to $ECO_RIP_BOXES. Returns 1 when the attempt failed in another
# way, which ends the stage.
eco_next_attempt() {
  local label=$1 log=$2 drc=$3 pins pin
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -n "$pins" ]; then
    while IFS= read -r pin; do
      echo "$label: stopped at $pin" >&2
      echo "${pin%/*}" >> "$ECO_RIP"
    done <<< "$pins"
    return 0
  fi
  if grep -q "violations left after the router's passes" "$log"; then
    if [ ! -s "$drc" ]; then
      echo "$label: violations left, and no violation report $drc" >&2
      return 1
    fi
    # violation type / srcs: ... net:NAME ... / bbox = (x0, y0) - (x1, y1) on Layer L
    awk '
      /^[ \t]*srcs:/ { nets = ""; for (i = 2; i <= NF; i++) if ($i ~ /^net:/) nets = nets " " substr($i, 5) }
      /^[ \t]*bbox = / { gsub(/[(),]/, " "); print $3, $4, $6, $7 nets; count++ }
      END { if (!count) exit 1 }' "$drc" > "$ECO_RIP_BOXES.new" || {
      echo "$label: no violation could be read from $drc" >&2
      return 1
    }
    echo "$label: $(wc -l < "$ECO_RIP_BOXES.new") violations left, their nets and neighbours cleared next" >&2
    cat "$ECO_RIP_BOXES.new" >> "$ECO_RIP_BOXES"
    rm -f "$ECO_RIP_BOXES.new"
    return 0
  fi
  return 1
}
