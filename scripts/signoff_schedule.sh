#!/bin/bash
# Each argument is one batch of NAME:THREADS:PEAK_GIB:DISK_GB entries, where NAME is a sign-off
# configuration or own-checks-eco3 or own-checks-1160. A batch that the free memory or disk
# cannot hold stops the schedule before any of its runs starts, so that no run is lost halfway.
set -u

build=${BUILD:-build}
margin=${SCHEDULE_MARGIN_GIB:-6}
flags=${SIGNOFF_FLAGS:-}
status=0

free_gib() {
  awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo
}

free_disk_gb() {
  df -P -B 1G "$(realpath "$build")" | awk 'NR == 2 { print $4 }'
}

for batch in "$@"; do
  need_memory=$margin
  need_disk=0
  for entry in $batch; do
    IFS=: read -r name threads peak disk <<< "$entry"
    if [ -z "$disk" ]; then
      echo "schedule: entry '$entry' is not NAME:THREADS:PEAK_GIB:DISK_GB"
      exit 2
    fi
    need_memory=$((need_memory + peak))
    need_disk=$((need_disk + disk))
  done
  memory=$(free_gib)
  disk=$(free_disk_gb)
  echo "schedule: batch '$batch' needs $need_memory GiB of memory and $need_disk GB of disk; $memory GiB and $disk GB are free"
  if [ "$memory" -lt "$need_memory" ]; then
    echo "schedule: stopped before batch '$batch': $memory GiB of memory free, $need_memory GiB needed"
    exit 1
  fi
  if [ "$disk" -lt "$need_disk" ]; then
    echo "schedule: stopped before batch '$batch': $disk GB of disk free, $need_disk GB needed"
    exit 1
  fi

  pids=()
  logs=()
  for entry in $batch; do
    IFS=: read -r name threads peak disk <<< "$entry"
    log=$build/signoff_$name.log
    # each run's peak memory over its whole process tree and its time go to signoff_peaks.txt
    measure=(python3 scripts/peak_memory.py --out "$build/signoff_peaks.txt" --name "$name" --)
    case $name in
      own-checks-eco3) "${measure[@]}" make -s eco3-own-checks > "$log" 2>&1 & ;;
      own-checks-1160) "${measure[@]}" make -s grade-own-checks > "$log" 2>&1 & ;;
      *) "${measure[@]}" signoff run "signoff/$name.toml" -j "$threads" $flags > "$log" 2>&1 & ;;
    esac
    pids+=($!)
    logs+=("$log")
    echo "schedule: started $name with $threads threads at $(date +%H:%M:%S), log in $log"
  done
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      status=1
    fi
    echo "schedule: ${logs[$index]} ended at $(date +%H:%M:%S)"
    tail -n 40 "${logs[$index]}"
  done
done
cat "$build/signoff_peaks.txt"
exit $status
