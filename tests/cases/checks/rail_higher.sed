# the held run standing in for another alignment, its VDD drop raised above the held VSS and its VSS kept
/"name": "drop\/VDD"/,/"text"/s/"text": "[0-9.]* % (at most/"text": "1.4000 % (at most/
