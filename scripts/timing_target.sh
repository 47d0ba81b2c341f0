#!/bin/sh
# Checks the post-route timing logs of one stage (PREFIX_MODE_CORNER.log)
# against the block's own targets: hold at the fast corner and setup at the
# slow corner, in both modes, at least TARGET_PS.
prefix=$1
target=${2:-10}
status=0
for mode in func shift; do
    for corner in slow fast; do
        log=${prefix}_${mode}_$corner.log
        line=$(grep '^TIMING' "$log" 2>/dev/null)
        if [ -z "$line" ]; then
            echo "TIMING TARGET FAIL: no TIMING line in $log"
            status=1
            continue
        fi
        setup=$(echo "$line" | sed -n 's/.*setup \(-\{0,1\}[0-9.]*\) ps.*/\1/p')
        hold=$(echo "$line" | sed -n 's/.*hold \(-\{0,1\}[0-9.]*\) ps.*/\1/p')
        if [ -z "$setup" ] || [ -z "$hold" ]; then
            echo "TIMING TARGET FAIL: unparsed line in $log: $line"
            status=1
            continue
        fi
        if [ "$corner" = fast ]; then figure=$hold; kind=hold; else figure=$setup; kind=setup; fi
        if awk -v f="$figure" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
            echo "timing target met: $mode $corner $kind $figure ps"
        else
            echo "TIMING TARGET FAIL: $mode $corner $kind $figure ps, under $target ps"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "TIMING TARGET PASS"
exit $status
