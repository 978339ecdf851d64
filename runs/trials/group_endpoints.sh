#!/bin/bash
# Groups the endpoint lines written by gr_endpoints.tcl or
# final_endpoints.tcl ($1) by the first two levels of the start and end
# names: count, worst slack (ps), start -> end.
set -eu
awk '{s=$1; sp=$2; ep=$3; gsub(/\[[0-9]+\]/,"",sp); gsub(/\[[0-9]+\]/,"",ep); sub(/\$.*/,"",sp); sub(/\$.*/,"",ep); sub(/\/[A-Z]+$/,"",ep); split(sp,a,"."); split(ep,b,"."); k=a[1]"."a[2]" -> "b[1]"."b[2]; n[k]++; if(!(k in w)||s<w[k]) w[k]=s} END{for(k in n) printf "%5d %8.1f %s\n", n[k], w[k], k}' "$1" | sort -k2 -n
