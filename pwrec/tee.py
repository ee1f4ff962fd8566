# Pass log beside the terminal

import sys
import threading


class _Stream:
    def __init__(self, log, original):
        self.log = log
        self.original = original
        self.pending = {}

    def write(self, text):
        count = self.original.write(text)
        self.log.take(self, text)
        return count

    def flush(self):
        self.original.flush()

    def __getattr__(self, name):
        return getattr(self.original, name)


class PassLog:
    """Copy standard output and standard error to one file, a whole line at a time.

    What is printed before open() names the file is held in memory, and it
    is dropped if the file is never opened, so that a pass stopped by bad
    input writes nothing.
    """

    def __init__(self):
        self.lock = threading.Lock()
        self.held = []
        self.file = None
        self.closed = False
        self.saved = None

    def __enter__(self):
        self.saved = sys.stdout, sys.stderr
        sys.stdout = _Stream(self, sys.stdout)
        sys.stderr = _Stream(self, sys.stderr)
        return self

    def __exit__(self, *exc):
        streams = [stream for stream in (sys.stdout, sys.stderr)
                   if isinstance(stream, _Stream) and stream.log is self]
        for stream in streams:
            stream.flush()
        sys.stdout, sys.stderr = self.saved
        with self.lock:
            if self.file is not None:
                for stream in streams:
                    self.file.write("".join(stream.pending.values()))
                    stream.pending.clear()
                self.file.close()
            self.closed = True
        return False

    def open(self, path):
        with self.lock:
            self.file = open(path, "w", encoding="utf-8", errors="replace")
            self.file.write("".join(self.held))
            self.file.flush()
            self.held = []

    # Threads print side by side, and print() writes the text and the line
    # end apart, so each thread's line is gathered on its own.
    def take(self, stream, text):
        thread = threading.get_ident()
        with self.lock:
            if self.closed:
                return
            pending = stream.pending.get(thread, "") + text
            if "\n" not in pending:
                stream.pending[thread] = pending
                return
            lines, _, rest = pending.rpartition("\n")
            lines += "\n"
            if rest:
                stream.pending[thread] = rest
            else:
                stream.pending.pop(thread, None)
            if self.file is None:
                self.held.append(lines)
            else:
                self.file.write(lines)
                self.file.flush()
