# Settings sections

# print the named sections of the settings, each from its label to the next label
/^# [a-z ]+$/ {
  section = substr($0, 3)
  keep = ("|" sections "|") ~ ("\\|" section "\\|")
}
keep
