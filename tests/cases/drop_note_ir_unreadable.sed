s/"text": "\([0-9.]*\) % (at most/"text": "about \1 % (at most/
