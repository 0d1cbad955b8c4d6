// Partition left out of a top-level case
