# Trial: list the cell pins that a flow database marks as clock pins, which a database read
# from LEF and DEF does not mark; judge.tcl marks them again for the trunk report
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
with open(sys.argv[2], "w") as out:
    for library in database.getLibs():
        for master in library.getMasters():
            for mterm in master.getMTerms():
                if mterm.getSigType() == "CLOCK":
                    out.write(f"{master.getName()} {mterm.getName()}\n")
