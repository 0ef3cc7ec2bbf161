{
  "top": "cup_fw_trial",
  "block": "hyannis_cup_fw",
  "files": [
    "integration/rtl/cup_pair_slice.sv",
    "integration/fw_trial/rtl/cup_fw_trial.sv"
  ],
  "bench_top": "cup_fw_trial_tb",
  "scan_chains": 10
}
