import csv,sys
rows=list(csv.DictReader(open(sys.argv[1]))); ref=float(sys.argv[2])
d=sorted(((abs(float(r['Voltage'])-ref),float(r['X location']),float(r['Y location'])) for r in rows),reverse=True)
print(sys.argv[1], 'worst %.2f%%'%(d[0][0]/1.2*100), d[0][1:], 'north quarter %.2f%%'%(max(x[0] for x in d if x[2]>2250)/1.2*100), 'south quarter %.2f%%'%(max(x[0] for x in d if x[2]<750)/1.2*100))
