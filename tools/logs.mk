# the line that the layout tool logs for each file it reads, for the pair's input check
PNR_READ_PATTERN := ^read (\S+) generated-by:
