{
  "dac_samples": 7000,
  "stations": [
    {
      "carrier": 716915295, "level": 12000, "audio_gain": 32768, "pilot_level": 2949, "rds_level": 983,
      "enable": 1, "stereo": 1, "rds_enable": 1, "backoff_enable": 1, "lookahead": 0,
      "audio": {"frames": 250, "left": {"hz": 1000.0, "amp": 0.6}, "right": {"hz": 2500.0, "amp": 0.6}},
      "rds_groups": [
        [45569, 1024, 57549, 16961],
        [45569, 1025, 57549, 16962]
      ]
    },
    {
      "carrier": 760411781, "level": 12000, "audio_gain": 32768, "pilot_level": 2949, "rds_level": 983,
      "enable": 1, "stereo": 0, "rds_enable": 1, "backoff_enable": 1, "lookahead": 1,
      "audio": {"frames": 250, "left": {"noise": 71, "amp": 0.5}, "right": {"noise": 72, "amp": 0.5}},
      "rds_groups": [
        [12802, 1024, 57549, 16961],
        [12802, 1025, 57549, 16962]
      ]
    },
    {
      "carrier": 801578098, "level": 12000, "audio_gain": 32768, "pilot_level": 2949, "rds_level": 983,
      "enable": 1, "stereo": 1, "rds_enable": 1, "backoff_enable": 1, "lookahead": 3,
      "audio": {"frames": 250, "left": {"hz": 6000.0, "amp": 0.7}, "right": {"hz": 400.0, "amp": 0.7}},
      "rds_groups": [
        [45571, 1024, 57549, 16961],
        [45571, 1025, 57549, 16962]
      ]
    },
    {
      "carrier": 836530631, "level": 12000, "audio_gain": 32768, "pilot_level": 2949, "rds_level": 983,
      "enable": 1, "stereo": 1, "rds_enable": 1, "backoff_enable": 1, "lookahead": 2,
      "audio": {"frames": 250, "left": {"noise": 73, "amp": 0.6}, "right": {"hz": 11000.0, "amp": 0.6}},
      "rds_groups": [
        [12804, 1024, 57549, 16961],
        [12804, 1025, 57549, 16962]
      ]
    }
  ]
}
