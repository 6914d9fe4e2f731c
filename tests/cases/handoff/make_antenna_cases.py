"""usage: openroad -python -no_init make_antenna_cases.py OUT_DIR

Writes a two-pin design with one cell and one macro, the macro's LEF with and
without antenna values, and its abstract with and without the second pin, for
the antenna cases of make handoff-cases. They are not kept in the repository."""

import os
import sys

import odb

TECH = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.16 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal2
SITE core
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END core
MACRO buffer
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1.0 0.5 1.5 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4056 ;
    PORT
      LAYER Metal1 ;
        RECT 1.4 1.0 1.7 1.5 ;
    END
  END X
END buffer
"""

MACRO = """VERSION 5.8 ;
MACRO sub_block
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
{antenna}    PORT
      LAYER Metal2 ;
        RECT 0 9.9 0.2 10.1 ;
    END
  END data_in
END sub_block
END LIBRARY
"""

ABSTRACT = """VERSION 5.8 ;
MACRO case_top
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
{pins}END case_top
END LIBRARY
"""

PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT {x} 0 {x2} 0.2 ;
    END
  END {name}
"""


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "tech.lef"), TECH + "END LIBRARY\n")
    write(os.path.join(folder, "sub_block.lef"), MACRO.format(antenna="    ANTENNAGATEAREA 0.5 ;\n"))
    write(os.path.join(folder, "sub_block_bare.lef"), MACRO.format(antenna=""))
    pins = [PIN.format(name="data_in", direction="INPUT", x=1, x2=1.2),
            PIN.format(name="data_out", direction="OUTPUT", x=3, x2=3.2)]
    write(os.path.join(folder, "abstract.lef"), ABSTRACT.format(pins="".join(pins)))
    write(os.path.join(folder, "abstract_short.lef"), ABSTRACT.format(pins=pins[0]))

    # data_in drives the buffer and the macro, the buffer drives data_out
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(folder, "tech.lef"))
    odb.read_lef(db, os.path.join(folder, "sub_block.lef"))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, "case_top")
    block.setDieArea(odb.Rect(0, 0, 40000, 40000))
    nets = {name: odb.dbNet.create(block, name) for name in ("data_in", "data_out")}
    for name, direction in (("data_in", "INPUT"), ("data_out", "OUTPUT")):
        bterm = odb.dbBTerm.create(nets[name], name)
        bterm.setIoType(direction)
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin.create(bterm)
        x = 1000 if name == "data_in" else 3000
        odb.dbBox.create(bpin, db.getTech().findLayer("Metal2"), x, 0, x + 200, 200)
    buffer = odb.dbInst.create(block, db.findMaster("buffer"), "buffer")
    buffer.findITerm("A").connect(nets["data_in"])
    buffer.findITerm("X").connect(nets["data_out"])
    sub_block = odb.dbInst.create(block, db.findMaster("sub_block"), "sub_block")
    sub_block.findITerm("data_in").connect(nets["data_in"])
    odb.write_db(db, os.path.join(folder, "case_top.odb"))


main()
