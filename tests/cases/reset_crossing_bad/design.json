{
  "top": "crossing_top",
  "files": [
    "crossing_reset_sync.sv",
    "crossing_status.sv",
    "crossing_top.sv"
  ]
}
