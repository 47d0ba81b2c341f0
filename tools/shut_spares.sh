#!/bin/sh
# Usage: shut_spares.sh ROUTE_LOG LIST
# Appends to LIST each spare that the router found no access point for, as
# laypnr's detailed router reports it (DRT-0073), and fails when it names none.
set -u
names=$(grep -o 'No access point for spare_[^/ ]*' "$1" | sed 's/^No access point for //' | sort -u)
[ -n "$names" ] || exit 1
echo "$names" >> "$2"
echo "$names" | sed 's/^/ECO ROUTE: a pin of /; s/$/ has no access point; the patch leaves it/'
