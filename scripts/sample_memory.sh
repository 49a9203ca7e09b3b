#!/bin/sh
# Samples the machine's memory once a minute while a process lives, for the record of a
# long run: one line a sample with the time, the used and available memory in MiB (as free
# counts them) and the five largest processes by resident size.
#
#   sample_memory.sh LOG PID [SECONDS]
#
# It ends by itself when PID has ended or lingers as a zombie that nobody reaps (kill -0 still
# finds a zombie), and when it is ended by its caller, as make signoff does when its recipe
# ends. A line that cannot be read is written as such.
log=$1
watch=$2
step=${3:-60}
if [ -z "$log" ] || [ -z "$watch" ]; then
    echo "usage: sample_memory.sh LOG PID [SECONDS]" >&2
    exit 2
fi
echo "# time used_MiB available_MiB | five largest processes: pid name rss_MiB" >> "$log"
alive() {
    state=$(ps -o stat= -p "$watch" 2>/dev/null)
    [ -n "$state" ] && [ "${state#Z}" = "$state" ]
}
nap=
trap 'kill $nap 2> /dev/null; exit 0' TERM INT HUP
while alive; do
    mem=$(free -m | awk '/^Mem:/ { print $3, $7 }')
    [ -n "$mem" ] || mem="unread unread"
    top=$(ps -eo pid=,comm=,rss= --sort=-rss | head -n 5 |
        awk '{ printf " %s %s %d;", $1, $2, $3 / 1024 }')
    echo "$(date -u +%H:%M:%S) $mem |$top" >> "$log"
    sleep "$step" &
    nap=$!
    wait $nap
done
