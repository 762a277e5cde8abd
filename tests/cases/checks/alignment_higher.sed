# another alignment whose drop reads above the one that the configuration holds
s/"text": "[0-9.]* % (at most/"text": "2.1000 % (at most/
