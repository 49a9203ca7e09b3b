#!/bin/sh
# Samples the machine's memory once a minute while a process lives, for the record of a
# long run: one line a sample with the time, the used and available memory in MiB (as free
# counts them) and the five largest processes by resident size.
#
#   sample_memory.sh LOG PID [SECONDS]
#
# It ends by itself when PID has ended. A line that cannot be read is written as such.
log=$1
watch=$2
step=${3:-60}
if [ -z "$log" ] || [ -z "$watch" ]; then
    echo "usage: sample_memory.sh LOG PID [SECONDS]" >&2
    exit 2
fi
echo "# time used_MiB available_MiB | five largest processes: pid name rss_MiB" >> "$log"
while kill -0 "$watch" 2>/dev/null; do
    mem=$(free -m | awk '/^Mem:/ { print $3, $7 }')
    [ -n "$mem" ] || mem="unread unread"
    top=$(ps -eo pid=,comm=,rss= --sort=-rss | head -n 5 |
        awk '{ printf " %s %s %d;", $1, $2, $3 / 1024 }')
    echo "$(date -u +%H:%M:%S) $mem |$top" >> "$log"
    sleep "$step"
done
